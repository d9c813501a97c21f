module low_bits (input logic signed [8:0] symbol_q_2, output logic ok);
    logic signed [17:0] psk_negative_r;
    assign psk_negative_r = -(18'(symbol_q_2) <<< 8);
    assign ok = psk_negative_r[7:0] == 8'd0;
endmodule
