// Vectoring CORDIC

module cordic_vector (
    input  logic               clock,
    input  logic               reset,
    input  logic               start,
    input  logic signed [31:0] x_in,
    input  logic signed [31:0] y_in,
    output logic               done,
    output logic [15:0]        angle
);

    logic               busy;
    logic               quadrant_step;
    logic [3:0]         step;
    logic               zero_vector;
    logic [16:0]        sign_change;
    logic [17:0]        shift_select;
    logic [14:0]        x_shifted;
    logic [14:0]        y_shifted;
    logic signed [16:0] x;
    logic signed [16:0] y;
    logic signed [16:0] x_step;
    logic signed [16:0] y_step;
    logic [15:0]        step_angle;
    logic               last_step;

    // Find the normalisation shift
    // Bit k of sign_change is set where bit k + 14 of either input differs from the bit above it.
    for (genvar k = 0; k < 17; k++) begin : g_sign_change
        assign sign_change[k] = (x_in[k + 15] ^ x_in[k + 14]) | (y_in[k + 15] ^ y_in[k + 14]);
    end

    // Select the shifted bits with a one-hot AND-OR
    // A shift operator here would let synthesis share one shifter with the steps below,
    // which puts the normalisation in series with the step adder.
    always_comb begin
        shift_select = 18'd0;
        shift_select[0] = sign_change == 17'd0;
        for (int k = 0; k < 17; k++) begin
            shift_select[k + 1] = sign_change[k] && (sign_change >> (k + 1)) == 17'd0;
        end
    end

    always_comb begin
        x_shifted = 15'd0;
        y_shifted = 15'd0;
        for (int k = 0; k < 18; k++) begin
            x_shifted = x_shifted | (x_in[k +: 15] & {15{shift_select[k]}});
            y_shifted = y_shifted | (y_in[k +: 15] & {15{shift_select[k]}});
        end
    end

    // Shift the other coordinate by the step number
    assign x_step = x >>> step;
    assign y_step = y >>> step;

    // Look up the step angle
    always_comb begin
        case (step)
            4'd0:    step_angle = 16'd8192;
            4'd1:    step_angle = 16'd4836;
            4'd2:    step_angle = 16'd2555;
            4'd3:    step_angle = 16'd1297;
            4'd4:    step_angle = 16'd651;
            4'd5:    step_angle = 16'd326;
            4'd6:    step_angle = 16'd163;
            4'd7:    step_angle = 16'd81;
            4'd8:    step_angle = 16'd41;
            4'd9:    step_angle = 16'd20;
            4'd10:   step_angle = 16'd10;
            4'd11:   step_angle = 16'd5;
            4'd12:   step_angle = 16'd3;
            default: step_angle = 16'd1;
        endcase
    end

    assign last_step = step == 4'd13;

    // Sequence the steps
    always_ff @(posedge clock) begin
        if (reset) begin
            busy <= 1'b0;
            quadrant_step <= 1'b0;
            step <= 4'd0;
            done <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
            quadrant_step <= 1'b1;
            step <= 4'd0;
            done <= 1'b0;
        end else if (busy && quadrant_step) begin
            quadrant_step <= 1'b0;
            done <= 1'b0;
        end else if (busy) begin
            busy <= !last_step;
            step <= step + 4'd1;
            done <= last_step;
        end else begin
            done <= 1'b0;
        end
    end

    // Normalise, fold into the right half plane, then rotate towards the x axis
    // The coordinates start within 15 bits and grow by at most 1.65 x sqrt(2), so 17 bits hold them.
    // A zero vector keeps the angle of the fold, which is 0.
    always_ff @(posedge clock) begin
        if (start) begin
            zero_vector <= x_in == 32'sd0 && y_in == 32'sd0;
            x <= {{2{x_shifted[14]}}, x_shifted};
            y <= {{2{y_shifted[14]}}, y_shifted};
        end else if (busy && quadrant_step) begin
            x <= x[16] ? -x : x;
            y <= x[16] ? -y : y;
            angle <= {x[16], 15'd0};
        end else if (busy) begin
            x <= y[16] ? x - y_step : x + y_step;
            y <= y[16] ? y + x_step : y - x_step;
            if (!zero_vector) begin
                angle <= y[16] ? angle - step_angle : angle + step_angle;
            end
        end
    end

endmodule
