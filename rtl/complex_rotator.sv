// Complex rotator

module complex_rotator (
    input  logic               clock,
    input  logic signed [10:0] in_i,
    input  logic signed [10:0] in_q,
    input  logic signed  [9:0] cosine,
    input  logic signed  [9:0] sine,
    input  logic               rounding,
    output logic signed [12:0] out_i,
    output logic signed [12:0] out_q
);

    logic signed  [4:0] cosine_high;
    logic signed  [5:0] cosine_low;
    logic signed  [4:0] sine_high;
    logic signed  [5:0] sine_low;
    logic signed [15:0] product_ic_high;
    logic signed [15:0] product_ic_low;
    logic signed [15:0] product_qs_high;
    logic signed [15:0] product_qs_low;
    logic signed [15:0] product_is_high;
    logic signed [15:0] product_is_low;
    logic signed [15:0] product_qc_high;
    logic signed [15:0] product_qc_low;
    logic               rounding_stage1;
    logic signed [21:0] bias;
    logic signed [21:0] sum_i;
    logic signed [21:0] sum_q;

    // Split each table value into a signed upper part and an unsigned 5-bit lower part
    // Each product is then two short ones, summed in the next stage, so that no stage holds a
    // full multiplier and its adder.
    assign cosine_high = cosine[9:5];
    assign cosine_low = signed'({1'b0, cosine[4:0]});
    assign sine_high = sine[9:5];
    assign sine_low = signed'({1'b0, sine[4:0]});

    // Multiply
    always_ff @(posedge clock) begin
        product_ic_high <= 16'(in_i) * 16'(cosine_high);
        product_ic_low <= 16'(in_i) * 16'(cosine_low);
        product_qs_high <= 16'(in_q) * 16'(sine_high);
        product_qs_low <= 16'(in_q) * 16'(sine_low);
        product_is_high <= 16'(in_i) * 16'(sine_high);
        product_is_low <= 16'(in_i) * 16'(sine_low);
        product_qc_high <= 16'(in_q) * 16'(cosine_high);
        product_qc_low <= 16'(in_q) * 16'(cosine_low);
        rounding_stage1 <= rounding;
    end

    // Add half of the symbol step when rounding to 8-bit symbols
    assign bias = rounding_stage1 ? 22'sd1024 : 22'sd0;

    // Sum the cross products and keep the bits above the table's nine fraction bits
    assign sum_i = (22'(product_ic_high) <<< 5) + 22'(product_ic_low) - (22'(product_qs_high) <<< 5) - 22'(product_qs_low) + bias;
    assign sum_q = (22'(product_is_high) <<< 5) + 22'(product_is_low) + (22'(product_qc_high) <<< 5) + 22'(product_qc_low) + bias;

    always_ff @(posedge clock) begin
        out_i <= sum_i[21:9];
        out_q <= sum_q[21:9];
    end

endmodule
