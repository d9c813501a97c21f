// Max-log demapper

module demapper (
    input  logic              clock,
    input  logic              reset,
    input  logic              in_valid,
    input  logic              in_first,
    input  logic              in_last,
    input  logic signed [8:0] symbol_i,
    input  logic signed [8:0] symbol_q,
    input  logic        [1:0] modulation,
    input  logic        [9:0] radius_inner,
    input  logic        [9:0] radius_outer,
    output logic              out_valid,
    output logic              out_first,
    output logic              out_last,
    output logic       [23:0] llr,
    output logic        [1:0] count
);

    localparam logic [1:0] MODULATION_QPSK = 2'd0;
    localparam logic [1:0] MODULATION_8PSK = 2'd1;

    // 16APSK point groups, each of one ring and one pair of direction magnitudes
    localparam int GROUP_DIAGONAL = 0;
    localparam int GROUP_NEAR_I = 1;
    localparam int GROUP_NEAR_Q = 2;
    localparam int GROUP_INNER = 3;

    // Multiply by 181 as 128 + 32 + 16 + 4 + 1
    function automatic logic signed [27:0] times_181(input logic signed [27:0] value);
        times_181 = (value <<< 7) + (value <<< 5) + (value <<< 4) + (value <<< 2) + value;
    endfunction

    function automatic logic signed [17:0] maximum_phase(input logic signed [17:0] a, input logic signed [17:0] b);
        maximum_phase = (a >= b) ? a : b;
    endfunction

    function automatic logic signed [17:0] minimum_phase(input logic signed [17:0] a, input logic signed [17:0] b);
        minimum_phase = (a < b) ? a : b;
    endfunction

    // Limit an LLR to -31 to +31
    function automatic logic [5:0] limit_llr(input logic signed [15:0] value);
        if (value > 16'sd31) begin
            limit_llr = 6'd31;
        end else if (value < -16'sd31) begin
            limit_llr = 6'b100001;
        end else begin
            limit_llr = value[5:0];
        end
    endfunction

    // Ring term of a metric difference
    // The difference gains R2^2 - R1^2 when only its first maximum is on the inner ring and
    // loses it when only its second one is.
    function automatic logic signed [22:0] ring_term(input logic minuend_inner, input logic subtrahend_inner,
                                                     input logic signed [20:0] square_difference);
        if (subtrahend_inner && !minuend_inner) begin
            ring_term = -23'(square_difference);
        end else if (minuend_inner && !subtrahend_inner) begin
            ring_term = 23'(square_difference);
        end else begin
            ring_term = '0;
        end
    endfunction

    // Flags along the pipeline
    logic [7:0] valid;
    logic [7:0] first;
    logic [7:0] last;

    // Ring square difference, one bit a cycle
    logic signed [21:0] radius_difference;
    logic        [10:0] radius_sum;
    logic signed [21:0] square_accumulator;
    logic         [3:0] square_step;
    logic signed [20:0] square_difference;

    // Stage 1
    logic        [8:0] abs_i;
    logic        [8:0] abs_q;
    logic        [8:0] abs_i_1;
    logic        [8:0] abs_q_1;
    logic        [9:0] abs_sum_1;
    logic signed [9:0] abs_difference_1;
    logic signed [8:0] symbol_i_1;
    logic signed [8:0] symbol_q_1;
    logic        [9:0] radius_inner_1;
    logic        [9:0] radius_outer_1;

    // Stage 2
    logic        [17:0] outer_i_2;
    logic        [17:0] outer_q_2;
    logic        [18:0] outer_sum_2;
    logic signed [19:0] outer_difference_2;
    logic        [18:0] inner_sum_2;
    logic signed [19:0] inner_difference_2;
    logic signed [16:0] diagonal_i_2;
    logic signed [16:0] diagonal_q_2;
    logic signed  [8:0] symbol_i_2;
    logic signed  [8:0] symbol_q_2;
    logic         [8:0] abs_i_2;
    logic         [8:0] abs_q_2;
    logic         [1:0] sign_2;

    // Stage 3
    logic signed [27:0] outer_i_3;
    logic signed [27:0] outer_q_3;
    logic signed [27:0] same_3 [4];
    logic signed [27:0] flip_3 [4];
    logic signed [17:0] psk_p_3;
    logic signed [17:0] psk_q_3;
    logic signed [17:0] psk_r_3;
    logic signed [17:0] psk_t_3;
    logic signed [17:0] psk_negative_q_3;
    logic signed [17:0] psk_negative_r_3;
    logic signed [17:0] psk_negative_t_3;
    logic signed [17:0] psk_abs_p_3;
    logic signed [17:0] psk_abs_r_3;
    logic        [11:0] qpsk_llr_3;
    logic         [1:0] sign_3;

    // Stage 4
    logic signed [29:0] ring_offset;
    logic               same_diagonal_over_i;
    logic               same_diagonal_over_q;
    logic               same_i_over_q;
    logic               flip_diagonal_over_i;
    logic               flip_diagonal_over_q;
    logic               flip_i_over_q;
    logic               near_q_over_inner;
    logic               near_i_over_inner;
    logic signed [27:0] first_clear;
    logic signed [27:0] first_set;
    logic signed [27:0] second_clear;
    logic signed [27:0] second_set;
    logic signed [20:0] first_clear_4;
    logic signed [20:0] first_set_4;
    logic               first_set_inner_4;
    logic signed [20:0] second_clear_4;
    logic signed [20:0] second_set_4;
    logic               second_set_inner_4;
    logic signed [27:0] outer_same_4;
    logic signed [27:0] outer_flip_max_4;
    logic signed [27:0] outer_flip_min_4;
    logic signed [27:0] inner_same_4;
    logic signed [27:0] inner_flip_4;
    logic signed [17:0] psk_max_pq_4;
    logic signed [17:0] psk_min_pq_4;
    logic signed [17:0] psk_max_r_4;
    logic signed [17:0] psk_min_r_4;
    logic signed [17:0] psk_max_t_4;
    logic signed [17:0] psk_min_t_4;
    logic signed [17:0] psk_abs_p_4;
    logic signed [17:0] psk_abs_q_4;
    logic signed [17:0] psk_abs_r_4;
    logic signed [17:0] psk_abs_t_4;
    logic        [11:0] qpsk_llr_4;
    logic         [1:0] sign_4;

    // Stage 5
    logic               same_outer_wins;
    logic               flip_i_outer_wins;
    logic               flip_q_outer_wins;
    logic signed [27:0] max_same;
    logic signed [27:0] max_flip_i;
    logic signed [27:0] min_flip_q;
    logic signed [22:0] difference0_5;
    logic signed [22:0] difference1_5;
    logic signed [20:0] max_same_5;
    logic               max_same_inner_5;
    logic signed [20:0] max_flip_i_5;
    logic               max_flip_i_inner_5;
    logic signed [20:0] min_flip_q_5;
    logic               min_flip_q_fraction_5;
    logic               max_flip_q_inner_5;
    logic signed [17:0] psk_max_set0_5;
    logic signed [17:0] psk_min_set0_5;
    logic signed [17:0] psk_max_set1_5;
    logic signed [17:0] psk_min_set1_5;
    logic signed [17:0] psk_max_pt_5;
    logic signed [17:0] psk_max_qr_5;
    logic        [11:0] qpsk_llr_5;
    logic         [1:0] sign_5;

    // Stage 6
    logic signed [22:0] difference0_6;
    logic signed [22:0] difference1_6;
    logic signed [20:0] max_same_6;
    logic               max_same_inner_6;
    logic signed [20:0] max_flip_i_6;
    logic               max_flip_i_inner_6;
    logic signed [20:0] max_flip_q_6;
    logic               max_flip_q_inner_6;
    logic signed [18:0] psk_raw0_6;
    logic signed [18:0] psk_raw1_6;
    logic signed [18:0] psk_raw2_6;
    logic        [11:0] qpsk_llr_6;
    logic         [1:0] sign_6;

    // Stage 7
    logic signed [20:0] set0_2;
    logic signed [20:0] set1_2;
    logic signed [20:0] set0_3;
    logic signed [20:0] set1_3;
    logic signed [22:0] ring_term_2;
    logic signed [22:0] ring_term_3;
    logic signed [22:0] difference2;
    logic signed [22:0] difference3;
    logic signed [15:0] lane_7 [4];

    // Track valid symbols and the burst flags
    always_ff @(posedge clock) begin
        if (reset) begin
            valid <= '0;
            first <= '0;
            last <= '0;
        end else begin
            valid <= {valid[6:0], in_valid};
            first <= {first[6:0], in_first};
            last <= {last[6:0], in_last};
        end
    end

    // Form R2^2 - R1^2 = (R2 - R1)(R2 + R1) by shift and add, twelve cycles a round
    // The radii are static while a burst is in flight, so the result settles long before pass 2.
    always_ff @(posedge clock) begin
        if (reset || square_step == 4'd11) begin
            square_step <= '0;
        end else begin
            square_step <= square_step + 4'd1;
        end
    end

    always_ff @(posedge clock) begin
        if (square_step == 4'd0) begin
            radius_difference <= 22'(signed'(11'(radius_outer_1) - 11'(radius_inner_1)));
            radius_sum <= 11'(radius_outer_1) + 11'(radius_inner_1);
            square_accumulator <= '0;
            square_difference <= 21'(square_accumulator);
        end else begin
            radius_difference <= radius_difference <<< 1;
            radius_sum <= radius_sum >> 1;
            if (radius_sum[0]) begin
                square_accumulator <= square_accumulator + radius_difference;
            end
        end
    end

    // Fold the symbol into the first quadrant
    assign abs_i = symbol_i[8] ? 9'(-symbol_i) : 9'(symbol_i);
    assign abs_q = symbol_q[8] ? 9'(-symbol_q) : 9'(symbol_q);

    always_ff @(posedge clock) begin
        abs_i_1 <= abs_i;
        abs_q_1 <= abs_q;
        abs_sum_1 <= 10'(abs_i) + 10'(abs_q);
        abs_difference_1 <= signed'(10'(abs_q) - 10'(abs_i));
        symbol_i_1 <= symbol_i;
        symbol_q_1 <= symbol_q;
        radius_inner_1 <= radius_inner;
        radius_outer_1 <= radius_outer;
    end

    // Scale by the ring radii
    always_ff @(posedge clock) begin
        outer_i_2 <= 18'(radius_outer_1 * abs_i_1);
        outer_q_2 <= 18'(radius_outer_1 * abs_q_1);
        outer_sum_2 <= 19'(radius_outer_1 * abs_sum_1);
        outer_difference_2 <= signed'({10'd0, radius_outer_1}) * 20'(abs_difference_1);
        inner_sum_2 <= 19'(radius_inner_1 * abs_sum_1);
        inner_difference_2 <= signed'({10'd0, radius_inner_1}) * 20'(abs_difference_1);
        diagonal_i_2 <= 17'(times_181(28'(symbol_i_1)));
        diagonal_q_2 <= 17'(times_181(28'(symbol_q_1)));
        symbol_i_2 <= symbol_i_1;
        symbol_q_2 <= symbol_q_1;
        abs_i_2 <= abs_i_1;
        abs_q_2 <= abs_q_1;
        sign_2 <= {symbol_q_1[8], symbol_i_1[8]};
    end

    // Correlate with the best point of each 16APSK group, and with its mirror image across the Q axis
    // The mirror across the I axis correlates to minus the second value.
    assign outer_i_3 = 28'(outer_i_2);
    assign outer_q_3 = 28'(outer_q_2);

    always_ff @(posedge clock) begin
        same_3[GROUP_DIAGONAL] <= times_181(28'(outer_sum_2));
        flip_3[GROUP_DIAGONAL] <= times_181(28'(outer_difference_2));
        same_3[GROUP_NEAR_I] <= (outer_i_3 <<< 8) - (outer_i_3 <<< 3) - outer_i_3 + (outer_q_3 <<< 6) + (outer_q_3 <<< 1);
        flip_3[GROUP_NEAR_I] <= (outer_q_3 <<< 6) + (outer_q_3 <<< 1) - (outer_i_3 <<< 8) + (outer_i_3 <<< 3) + outer_i_3;
        same_3[GROUP_NEAR_Q] <= (outer_q_3 <<< 8) - (outer_q_3 <<< 3) - outer_q_3 + (outer_i_3 <<< 6) + (outer_i_3 <<< 1);
        flip_3[GROUP_NEAR_Q] <= (outer_q_3 <<< 8) - (outer_q_3 <<< 3) - outer_q_3 - (outer_i_3 <<< 6) - (outer_i_3 <<< 1);
        same_3[GROUP_INNER] <= times_181(28'(inner_sum_2));
        flip_3[GROUP_INNER] <= times_181(28'(inner_difference_2));
    end

    // Form the 8PSK correlations and the QPSK LLRs
    always_ff @(posedge clock) begin
        psk_p_3 <= 18'(symbol_i_2) <<< 8;
        psk_r_3 <= 18'(symbol_q_2) <<< 8;
        psk_negative_r_3 <= -(18'(symbol_q_2) <<< 8);
        psk_q_3 <= 18'(diagonal_i_2) + 18'(diagonal_q_2);
        psk_t_3 <= 18'(diagonal_i_2) - 18'(diagonal_q_2);
        psk_negative_q_3 <= -18'(diagonal_i_2) - 18'(diagonal_q_2);
        psk_negative_t_3 <= 18'(diagonal_q_2) - 18'(diagonal_i_2);
        psk_abs_p_3 <= signed'({1'b0, abs_i_2, 8'd0});
        psk_abs_r_3 <= signed'({1'b0, abs_q_2, 8'd0});
        qpsk_llr_3 <= {limit_llr(16'(diagonal_q_2 >>> 9)), limit_llr(16'(diagonal_i_2 >>> 9))};
        sign_3 <= sign_2;
    end

    // Compare within the outer ring, and the inner ring with two outer groups
    // Across rings a value must lead by 128 (R2^2 - R1^2) to give the larger metric.
    assign ring_offset = 30'(square_difference) <<< 7;
    assign same_diagonal_over_i = same_3[GROUP_DIAGONAL] >= same_3[GROUP_NEAR_I];
    assign same_diagonal_over_q = same_3[GROUP_DIAGONAL] >= same_3[GROUP_NEAR_Q];
    assign same_i_over_q = same_3[GROUP_NEAR_I] >= same_3[GROUP_NEAR_Q];
    assign flip_diagonal_over_i = flip_3[GROUP_DIAGONAL] >= flip_3[GROUP_NEAR_I];
    assign flip_diagonal_over_q = flip_3[GROUP_DIAGONAL] >= flip_3[GROUP_NEAR_Q];
    assign flip_i_over_q = flip_3[GROUP_NEAR_I] >= flip_3[GROUP_NEAR_Q];
    assign near_q_over_inner = 30'(same_3[GROUP_NEAR_Q]) - 30'(same_3[GROUP_INNER]) >= ring_offset;
    assign near_i_over_inner = 30'(same_3[GROUP_NEAR_I]) - 30'(same_3[GROUP_INNER]) >= ring_offset;

    // First bit clear in the diagonal and near-I groups, set in the near-Q and inner ones
    assign first_clear = same_diagonal_over_i ? same_3[GROUP_DIAGONAL] : same_3[GROUP_NEAR_I];
    assign first_set = near_q_over_inner ? same_3[GROUP_NEAR_Q] : same_3[GROUP_INNER];

    // Second bit clear in the diagonal and near-Q groups, set in the near-I and inner ones
    assign second_clear = same_diagonal_over_q ? same_3[GROUP_DIAGONAL] : same_3[GROUP_NEAR_Q];
    assign second_set = near_i_over_inner ? same_3[GROUP_NEAR_I] : same_3[GROUP_INNER];

    always_ff @(posedge clock) begin
        first_clear_4 <= 21'(first_clear >>> 7);
        first_set_4 <= 21'(first_set >>> 7);
        first_set_inner_4 <= !near_q_over_inner;
        second_clear_4 <= 21'(second_clear >>> 7);
        second_set_4 <= 21'(second_set >>> 7);
        second_set_inner_4 <= !near_i_over_inner;

        // Best of the outer ring
        if (same_diagonal_over_i && same_diagonal_over_q) begin
            outer_same_4 <= same_3[GROUP_DIAGONAL];
        end else if (same_i_over_q) begin
            outer_same_4 <= same_3[GROUP_NEAR_I];
        end else begin
            outer_same_4 <= same_3[GROUP_NEAR_Q];
        end

        // Largest and smallest mirror values of the outer ring
        if (flip_diagonal_over_i && flip_diagonal_over_q) begin
            outer_flip_max_4 <= flip_3[GROUP_DIAGONAL];
        end else if (flip_i_over_q) begin
            outer_flip_max_4 <= flip_3[GROUP_NEAR_I];
        end else begin
            outer_flip_max_4 <= flip_3[GROUP_NEAR_Q];
        end
        if (!flip_diagonal_over_i && !flip_diagonal_over_q) begin
            outer_flip_min_4 <= flip_3[GROUP_DIAGONAL];
        end else if (!flip_i_over_q) begin
            outer_flip_min_4 <= flip_3[GROUP_NEAR_I];
        end else begin
            outer_flip_min_4 <= flip_3[GROUP_NEAR_Q];
        end

        inner_same_4 <= same_3[GROUP_INNER];
        inner_flip_4 <= flip_3[GROUP_INNER];
    end

    // Compare the 8PSK correlations in pairs
    always_ff @(posedge clock) begin
        psk_max_pq_4 <= maximum_phase(psk_p_3, psk_q_3);
        psk_min_pq_4 <= minimum_phase(psk_p_3, psk_q_3);
        psk_max_r_4 <= maximum_phase(psk_r_3, psk_negative_t_3);
        psk_min_r_4 <= minimum_phase(psk_r_3, psk_negative_t_3);
        psk_max_t_4 <= maximum_phase(psk_negative_r_3, psk_t_3);
        psk_min_t_4 <= minimum_phase(psk_negative_r_3, psk_t_3);
        psk_abs_p_4 <= psk_abs_p_3;
        psk_abs_q_4 <= psk_q_3[17] ? psk_negative_q_3 : psk_q_3;
        psk_abs_r_4 <= psk_abs_r_3;
        psk_abs_t_4 <= psk_t_3[17] ? psk_negative_t_3 : psk_t_3;
        qpsk_llr_4 <= qpsk_llr_3;
        sign_4 <= sign_3;
    end

    // Compare the best outer values with the inner ring
    // The mirror across the I axis takes minus the smallest outer value against minus the inner one.
    assign same_outer_wins = 30'(outer_same_4) - 30'(inner_same_4) >= ring_offset;
    assign flip_i_outer_wins = 30'(outer_flip_max_4) - 30'(inner_flip_4) >= ring_offset;
    assign flip_q_outer_wins = 30'(inner_flip_4) - 30'(outer_flip_min_4) >= ring_offset;
    assign max_same = same_outer_wins ? outer_same_4 : inner_same_4;
    assign max_flip_i = flip_i_outer_wins ? outer_flip_max_4 : inner_flip_4;
    assign min_flip_q = flip_q_outer_wins ? outer_flip_min_4 : inner_flip_4;

    // Subtract for the first two 16APSK bits
    always_ff @(posedge clock) begin
        difference0_5 <= 23'(first_clear_4) - 23'(first_set_4) + ring_term(1'b0, first_set_inner_4, square_difference);
        difference1_5 <= 23'(second_clear_4) - 23'(second_set_4) + ring_term(1'b0, second_set_inner_4, square_difference);
        max_same_5 <= 21'(max_same >>> 7);
        max_same_inner_5 <= !same_outer_wins;
        max_flip_i_5 <= 21'(max_flip_i >>> 7);
        max_flip_i_inner_5 <= !flip_i_outer_wins;
        min_flip_q_5 <= 21'(min_flip_q >>> 7);
        min_flip_q_fraction_5 <= min_flip_q[6:0] != 7'd0;
        max_flip_q_inner_5 <= !flip_q_outer_wins;
    end

    // Finish the 8PSK maxima and minima
    always_ff @(posedge clock) begin
        psk_max_set0_5 <= maximum_phase(psk_max_pq_4, psk_max_r_4);
        psk_min_set0_5 <= minimum_phase(psk_min_pq_4, psk_min_r_4);
        psk_max_set1_5 <= maximum_phase(psk_max_pq_4, psk_max_t_4);
        psk_min_set1_5 <= minimum_phase(psk_min_pq_4, psk_min_t_4);
        psk_max_pt_5 <= maximum_phase(psk_abs_p_4, psk_abs_t_4);
        psk_max_qr_5 <= maximum_phase(psk_abs_q_4, psk_abs_r_4);
        qpsk_llr_5 <= qpsk_llr_4;
        sign_5 <= sign_4;
    end

    // Negate the mirror across the I axis
    // Minus a value shifted down by 7 is the complement of the shifted value when its low bits are
    // not all zero, and one more otherwise.
    always_ff @(posedge clock) begin
        difference0_6 <= difference0_5;
        difference1_6 <= difference1_5;
        max_same_6 <= max_same_5;
        max_same_inner_6 <= max_same_inner_5;
        max_flip_i_6 <= max_flip_i_5;
        max_flip_i_inner_6 <= max_flip_i_inner_5;
        max_flip_q_6 <= ~min_flip_q_5 + 21'(!min_flip_q_fraction_5);
        max_flip_q_inner_6 <= max_flip_q_inner_5;
        psk_raw0_6 <= 19'(psk_max_set0_5) + 19'(psk_min_set0_5);
        psk_raw1_6 <= 19'(psk_max_set1_5) + 19'(psk_min_set1_5);
        psk_raw2_6 <= 19'(psk_max_pt_5) - 19'(psk_max_qr_5);
        qpsk_llr_6 <= qpsk_llr_5;
        sign_6 <= sign_5;
    end

    // Orient the last two 16APSK bits by the symbol's quadrant
    assign set0_2 = sign_6[0] ? max_flip_i_6 : max_same_6;
    assign set1_2 = sign_6[0] ? max_same_6 : max_flip_i_6;
    assign set0_3 = sign_6[1] ? max_flip_q_6 : max_same_6;
    assign set1_3 = sign_6[1] ? max_same_6 : max_flip_q_6;
    assign ring_term_2 = sign_6[0] ? ring_term(max_flip_i_inner_6, max_same_inner_6, square_difference)
                                   : ring_term(max_same_inner_6, max_flip_i_inner_6, square_difference);
    assign ring_term_3 = sign_6[1] ? ring_term(max_flip_q_inner_6, max_same_inner_6, square_difference)
                                   : ring_term(max_same_inner_6, max_flip_q_inner_6, square_difference);
    assign difference2 = 23'(set0_2) - 23'(set1_2) + ring_term_2;
    assign difference3 = 23'(set0_3) - 23'(set1_3) + ring_term_3;

    // Scale each lane for its modulation
    always_ff @(posedge clock) begin
        case (modulation)
            MODULATION_QPSK: begin
                lane_7[0] <= 16'(signed'(qpsk_llr_6[5:0]));
                lane_7[1] <= 16'(signed'(qpsk_llr_6[11:6]));
                lane_7[2] <= '0;
                lane_7[3] <= '0;
            end
            MODULATION_8PSK: begin
                lane_7[0] <= 16'(psk_raw0_6 >>> 10);
                lane_7[1] <= 16'(psk_raw1_6 >>> 10);
                lane_7[2] <= 16'(psk_raw2_6 >>> 10);
                lane_7[3] <= '0;
            end
            default: begin
                lane_7[0] <= 16'(difference0_6 >>> 7);
                lane_7[1] <= 16'(difference1_6 >>> 7);
                lane_7[2] <= 16'(difference2 >>> 7);
                lane_7[3] <= 16'(difference3 >>> 7);
            end
        endcase
    end

    // Saturate and pack
    always_ff @(posedge clock) begin
        llr <= {limit_llr(lane_7[3]), limit_llr(lane_7[2]), limit_llr(lane_7[1]), limit_llr(lane_7[0])};
        count <= modulation + 2'd1;
    end

    assign out_valid = valid[7];
    assign out_first = first[7];
    assign out_last = last[7];

endmodule
