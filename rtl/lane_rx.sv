// Lane receiver

module lane_rx (
    input  logic            clock,
    input  logic            lane_clear,
    input  logic            scan_en,
    input  logic [15:0]     lane_data,
    input  logic            lane_valid,
    input  logic            lane_marker,
    input  logic [3:0]      read_pointer_gray,
    output logic [3:0]      write_pointer_gray,
    output logic [7:0][17:0] buffer_words,
    output logic            overflow_toggle
);

    logic [15:0] input_data;
    logic        input_valid;
    logic        input_marker;
    logic [17:0] input_word;
    logic [3:0]  write_pointer_binary;
    logic [3:0]  next_pointer_binary;
    logic [3:0]  read_pointer_synchronized;
    logic [3:0]  full_pointer_gray;
    logic        overflow;
    logic [7:0]  word_enable;
    logic [7:0]  word_clock;

    // Register the pins
    always_ff @(posedge clock) begin
        input_data <= lane_data;
    end

    always_ff @(posedge clock) begin
        if (lane_clear) begin
            input_valid <= 1'b0;
            input_marker <= 1'b0;
        end else begin
            input_valid <= lane_valid;
            input_marker <= lane_marker;
        end
    end

    assign input_word = {input_marker, input_valid, input_data};

    // Advance the Gray write pointer
    assign write_pointer_binary[3] = write_pointer_gray[3];
    assign write_pointer_binary[2] = write_pointer_binary[3] ^ write_pointer_gray[2];
    assign write_pointer_binary[1] = write_pointer_binary[2] ^ write_pointer_gray[1];
    assign write_pointer_binary[0] = write_pointer_binary[1] ^ write_pointer_gray[0];
    assign next_pointer_binary = write_pointer_binary + 4'd1;

    always_ff @(posedge clock) begin
        if (lane_clear) begin
            write_pointer_gray <= 4'd0;
        end else begin
            write_pointer_gray <= next_pointer_binary ^ (next_pointer_binary >> 1);
        end
    end

    // Write one word a cycle
    for (genvar word = 0; word < 8; word++) begin : g_word

        assign word_enable[word] = !lane_clear && write_pointer_binary[2:0] == word;

        clock_gate u_clock_gate (
            .clock       (clock),
            .enable      (word_enable[word]),
            .test_enable (scan_en),
            .gated_clock (word_clock[word])
        );

        logic [17:0] word_register;

        always_ff @(posedge word_clock[word]) begin
            word_register <= input_word;
        end

        assign buffer_words[word] = word_register;

    end

    // Synchronize the read pointer
    sync_2ff #(
        .WIDTH (4)
    ) u_read_pointer_sync (
        .clock    (clock),
        .clear    (lane_clear),
        .data_in  (read_pointer_gray),
        .data_out (read_pointer_synchronized)
    );

    // Flag a write into a full buffer
    // The flag is taken from the second synchronizer stage without a further register, because one more cycle of delay would flag overflows at four words of skew.
    assign full_pointer_gray = {~read_pointer_synchronized[3:2], read_pointer_synchronized[1:0]};
    assign overflow = !lane_clear && write_pointer_gray == full_pointer_gray;

    always_ff @(posedge clock) begin
        if (lane_clear) begin
            overflow_toggle <= 1'b0;
        end else if (overflow) begin
            overflow_toggle <= !overflow_toggle;
        end
    end

endmodule
