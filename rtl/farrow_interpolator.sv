// Cubic Farrow interpolator

module farrow_interpolator (
    input  logic               clock,
    input  logic               reset,
    input  logic               in_valid,
    input  logic signed  [7:0] sample_minus1,
    input  logic signed  [7:0] sample_0,
    input  logic signed  [7:0] sample_1,
    input  logic signed  [7:0] sample_2,
    input  logic         [7:0] mu,
    output logic               out_valid,
    output logic signed [10:0] result
);

    logic signed  [4:0] mu_high;
    logic signed  [4:0] mu_low;
    logic         [6:0] valid;

    logic signed [11:0] value_minus1;
    logic signed [11:0] value_0;
    logic signed [11:0] value_1;
    logic signed [11:0] value_2;

    logic signed [10:0] w3;
    logic signed [11:0] w2;
    logic signed [11:0] w1_stage1;
    logic signed [10:0] w0_stage1;

    logic signed [15:0] product3_high;
    logic signed [15:0] product3_low;
    logic signed [11:0] w2_stage2;
    logic signed [11:0] w1_stage2;
    logic signed [10:0] w0_stage2;

    logic signed [12:0] h2;
    logic signed [11:0] w1_stage3;
    logic signed [10:0] w0_stage3;

    logic signed [17:0] product2_high;
    logic signed [17:0] product2_low;
    logic signed [11:0] w1_stage4;
    logic signed [10:0] w0_stage4;

    logic signed [12:0] h1;
    logic signed [10:0] w0_stage5;

    logic signed [17:0] product1_high;
    logic signed [17:0] product1_low;
    logic signed [10:0] w0_stage6;

    // Split mu into two 4-bit halves
    // Each multiplication by mu is done as two short products, summed with the next coefficient
    // in the following stage, so that no stage holds a full multiplier and its adder.
    assign mu_high = signed'({1'b0, mu[7:4]});
    assign mu_low = signed'({1'b0, mu[3:0]});

    // Track valid samples
    always_ff @(posedge clock) begin
        if (reset) begin
            valid <= '0;
        end else begin
            valid <= {valid[5:0], in_valid};
        end
    end

    // Widen the samples
    assign value_minus1 = 12'(sample_minus1);
    assign value_0 = 12'(sample_0);
    assign value_1 = 12'(sample_1);
    assign value_2 = 12'(sample_2);

    // Form the Lagrange coefficients
    always_ff @(posedge clock) begin
        w3 <= 11'(value_2 - value_minus1 + 12'sd3 * (value_0 - value_1));
        w2 <= 12'sd3 * (value_minus1 + value_1) - 12'sd6 * value_0;
        w1_stage1 <= 12'sd6 * value_1 - 12'sd2 * value_minus1 - 12'sd3 * value_0 - value_2;
        w0_stage1 <= 11'(12'sd6 * value_0);
    end

    // Multiply by mu, third order
    always_ff @(posedge clock) begin
        product3_high <= 16'(w3) * 16'(mu_high);
        product3_low <= 16'(w3) * 16'(mu_low);
        w2_stage2 <= w2;
        w1_stage2 <= w1_stage1;
        w0_stage2 <= w0_stage1;
    end

    // Add the second-order coefficient
    // The coefficient enters above the eight fraction bits, so one shift gives the floor of the sum.
    always_ff @(posedge clock) begin
        h2 <= 13'(((21'(product3_high) <<< 4) + 21'(product3_low) + (21'(w2_stage2) <<< 8)) >>> 8);
        w1_stage3 <= w1_stage2;
        w0_stage3 <= w0_stage2;
    end

    // Multiply by mu, second order
    always_ff @(posedge clock) begin
        product2_high <= 18'(h2) * 18'(mu_high);
        product2_low <= 18'(h2) * 18'(mu_low);
        w1_stage4 <= w1_stage3;
        w0_stage4 <= w0_stage3;
    end

    // Add the first-order coefficient
    always_ff @(posedge clock) begin
        h1 <= 13'(((22'(product2_high) <<< 4) + 22'(product2_low) + (22'(w1_stage4) <<< 8)) >>> 8);
        w0_stage5 <= w0_stage4;
    end

    // Multiply by mu, first order
    always_ff @(posedge clock) begin
        product1_high <= 18'(h1) * 18'(mu_high);
        product1_low <= 18'(h1) * 18'(mu_low);
        w0_stage6 <= w0_stage5;
    end

    // Add the sample
    // The result stays within -970 to +970 for 8-bit samples, so the 12-bit
    // saturation of the arithmetic never acts and 11 bits hold it.
    always_ff @(posedge clock) begin
        result <= 11'(((22'(product1_high) <<< 4) + 22'(product1_low) + (22'(w0_stage6) <<< 8)) >>> 8);
    end

    assign out_valid = valid[6];

endmodule
