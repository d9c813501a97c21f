module flip_neg (input logic [9:0] radius_outer_1, input logic [8:0] abs_i_1, input logic [8:0] abs_q_1, output logic ok);
    function automatic logic signed [27:0] times_181(input logic signed [27:0] value);
        times_181 = (value <<< 7) + (value <<< 5) + (value <<< 4) + (value <<< 2) + value;
    endfunction
    logic [9:0] abs_sum_1;
    logic signed [9:0] abs_difference_1;
    logic [17:0] outer_i_2;
    logic [17:0] outer_q_2;
    logic signed [19:0] outer_difference_2;
    logic signed [27:0] outer_i_3;
    logic signed [27:0] outer_q_3;
    logic signed [27:0] flip_diagonal;
    logic signed [27:0] flip_near_i;
    logic signed [27:0] flip_near_q;
    logic flip_diagonal_over_i;
    logic flip_diagonal_over_q;
    logic flip_i_over_q;
    logic in_range;
    assign abs_sum_1 = 10'(abs_i_1) + 10'(abs_q_1);
    assign abs_difference_1 = signed'(10'(abs_q_1) - 10'(abs_i_1));
    assign outer_i_2 = 18'(radius_outer_1 * abs_i_1);
    assign outer_q_2 = 18'(radius_outer_1 * abs_q_1);
    assign outer_difference_2 = signed'({10'd0, radius_outer_1}) * 20'(abs_difference_1);
    assign outer_i_3 = 28'(outer_i_2);
    assign outer_q_3 = 28'(outer_q_2);
    assign flip_diagonal = times_181(28'(outer_difference_2));
    assign flip_near_i = (outer_q_3 <<< 6) + (outer_q_3 <<< 1) - (outer_i_3 <<< 8) + (outer_i_3 <<< 3) + outer_i_3;
    assign flip_near_q = (outer_q_3 <<< 8) - (outer_q_3 <<< 3) - outer_q_3 - (outer_i_3 <<< 6) - (outer_i_3 <<< 1);
    assign flip_diagonal_over_i = flip_diagonal >= flip_near_i;
    assign flip_diagonal_over_q = flip_diagonal >= flip_near_q;
    assign flip_i_over_q = flip_near_i >= flip_near_q;
    assign in_range = abs_i_1 <= 9'd256 && abs_q_1 <= 9'd256;
    // Arm at line 354 needs !(over_i && over_q) && i_over_q; arm at line 359 needs !over_i && !over_q
    assign ok = !in_range || flip_diagonal_over_q;
endmodule
