// ============================================================================
// message_sender.sv
// Result buffer and outbound message link
// ============================================================================

module message_sender (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        take,
    input  logic [15:0] result_frame,
    input  logic        result_found,
    input  logic        result_late,
    input  logic [7:0]  skipped,
    input  logic [31:0] counters,
    input  logic [11:0] result_offset,
    input  logic [18:0] result_sad,
    input  logic [6:0]  result_map_count,
    input  logic        map_valid,
    input  logic [6:0]  map_index,
    input  logic [7:0]  map_value,
    input  logic        result_complete,
    input  logic [7:0]  result_score,
    input  logic [23:0] result_means,
    input  logic        result_alarm,
    output logic        held,
    output logic [31:0] msg_out_data,
    output logic        msg_out_valid,
    output logic        msg_out_last,
    input  logic        msg_out_ready
);

    // ------------------------------------------------------------------------
    // Fields taken with the offer
    // ------------------------------------------------------------------------

    logic        take_clk;
    logic [15:0] frame;
    logic        found;
    logic        late;
    logic [7:0]  skipped_count;
    logic [31:0] counter_word;
    logic [11:0] offset;
    logic [18:0] sad;
    logic [6:0]  map_count;

    clock_gate u_take_gate (
        .clk     (clk),
        .enable  (take),
        .scan_en (scan_en),
        .gclk    (take_clk)
    );

    always_ff @(posedge take_clk) begin
        frame         <= result_frame;
        found         <= result_found;
        late          <= result_late;
        skipped_count <= skipped;
        counter_word  <= counters;
        offset        <= result_offset;
        sad           <= result_sad;
        map_count     <= result_map_count;
    end

    // ------------------------------------------------------------------------
    // Fields taken at completion
    // ------------------------------------------------------------------------

    logic        complete;
    logic        complete_clk;
    logic        alarm;
    logic [31:0] score_word;

    // A completion is only taken while the buffer waits for it, so the
    // completion of a dropped result cannot restart a message.
    assign complete = result_complete & held & ~msg_out_valid;

    clock_gate u_complete_gate (
        .clk     (clk),
        .enable  (complete),
        .scan_en (scan_en),
        .gclk    (complete_clk)
    );

    always_ff @(posedge complete_clk) begin
        alarm      <= result_alarm;
        score_word <= {result_means, result_score};
    end

    // ------------------------------------------------------------------------
    // Map, one clock gate per entry
    // ------------------------------------------------------------------------

    logic [31:0] map_word [30];

    for (genvar index = 0; index < 120; index++) begin : g_map
        logic entry_clk;

        clock_gate u_entry_gate (
            .clk     (clk),
            .enable  (map_valid && map_index == 7'(index)),
            .scan_en (scan_en),
            .gclk    (entry_clk)
        );

        logic [7:0] stored;

        always_ff @(posedge entry_clk) begin
            stored <= map_value;
        end

        assign map_word[index / 4][8*(index % 4) +: 8] = stored;
    end

    // ------------------------------------------------------------------------
    // Message words
    // ------------------------------------------------------------------------

    // The word position counts the fixed words from 32 to 37 and the map
    // words from 0, so each group has a power-of-two mux of its own.
    localparam logic [5:0] HEADER     = 6'd32;
    localparam logic [5:0] SCORE_WORD = 6'd37;

    logic [5:0]  position;
    logic [4:0]  last_map_word;
    logic [3:0]  byte_present;
    logic [31:0] fixed_word [8];
    logic [31:0] message_word;

    assign last_map_word = 5'((map_count - 7'd1) >> 2);

    assign fixed_word[0] = {8'h81, 8'h00, 10'd0, 6'd6 + {1'b0, last_map_word}};
    assign fixed_word[1] = {skipped_count, 5'd0, alarm, late, found, frame};
    assign fixed_word[2] = counter_word;
    assign fixed_word[3] = {20'd0, offset};
    assign fixed_word[4] = {13'd0, sad};
    assign fixed_word[5] = score_word;
    assign fixed_word[6] = '0;
    assign fixed_word[7] = '0;

    // Entries past NW0, and every entry of a result without a candidate,
    // read as zero whatever the map registers hold.
    for (genvar entry = 0; entry < 4; entry++) begin : g_present
        assign byte_present[entry] = found && {position[4:0], 2'(entry)} < map_count;
    end

    assign message_word = position[5] ? fixed_word[position[2:0]]
                        : map_word[position[4:0]] & {{8{byte_present[3]}}, {8{byte_present[2]}},
                                                     {8{byte_present[1]}}, {8{byte_present[0]}}};

    // ------------------------------------------------------------------------
    // Outbound link
    // ------------------------------------------------------------------------

    logic send;
    logic data_clk;

    assign send = msg_out_valid & msg_out_ready;

    clock_gate u_data_gate (
        .clk     (clk),
        .enable  (complete | (send & ~msg_out_last)),
        .scan_en (scan_en),
        .gclk    (data_clk)
    );

    // Word 1 is loaded a cycle after the completion, once the alarm bit is
    // registered
    always_ff @(posedge data_clk) begin
        msg_out_data <= message_word;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held          <= 1'b0;
            msg_out_valid <= 1'b0;
            msg_out_last  <= 1'b0;
            position      <= HEADER;
        end else begin
            if (take) begin
                held <= 1'b1;
            end else if (send & msg_out_last) begin
                held <= 1'b0;
            end

            if (complete | send) begin
                msg_out_valid <= ~msg_out_last;
                msg_out_last  <= position == {1'b0, last_map_word};
            end

            // The position rests at the header between messages
            if (send & msg_out_last) begin
                position <= HEADER;
            end else if (send & (position == SCORE_WORD)) begin
                position <= 6'd0;
            end else begin
                position <= position + {5'd0, complete | send};
            end
        end
    end

endmodule
