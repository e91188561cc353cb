// ------------------------------------------------------------------
// tcls_ring_node.sv : table load ring node and write request
// ------------------------------------------------------------------

module tcls_ring_node (
    input  logic         ring_clk,
    input  logic         ring_rst_sync_n,

    input  logic         ring_in_valid,
    input  logic         ring_in_sof,
    input  logic [15:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic         ring_out_sof,
    output logic [15:0]  ring_out_data,

    input  logic         scan_en,

    output logic         wr_req,
    output logic         wr_kind,
    output logic [1:0]   wr_subset,
    output logic [7:0]   wr_addr,
    output logic [255:0] wr_data,
    input  logic         wr_ack
);

    // ------------------------------------------------------------------
    // Frame format
    // ------------------------------------------------------------------

    localparam logic [1:0] STATUS_TAKEN     = 2'd1;
    localparam logic [1:0] STATUS_BUSY      = 2'd2;
    localparam logic [1:0] STATUS_REJECTED  = 2'd3;

    localparam logic [4:0] NODE_STATUS_WORD = 5'd6;
    localparam logic [4:0] RULE_STATUS_WORD = 5'd18;

    // ------------------------------------------------------------------
    // Word decode
    // ------------------------------------------------------------------

    logic       frame_aligned;
    logic       frame_active;
    logic [1:0] frame_status;
    logic       frame_long;
    logic [4:0] word_index;
    logic       assembly_full;
    logic       move;

    logic       word_valid;
    logic       word_sof;
    logic       header_here;
    logic       header_reserved;
    logic [1:0] header_status;
    logic       frame_word;
    logic       status_word;
    logic       assembly_word;

    // After a ring reset nothing is forwarded or decoded until a frame
    // starts, so that the tail of a cut frame is never taken.
    assign word_valid      = ring_in_valid & (frame_aligned | ring_in_sof);
    assign word_sof        = ring_in_valid & ring_in_sof;

    assign header_here     = word_sof & (ring_in_data[15:10] == 6'd0);
    assign header_reserved = ring_in_data[9] | (ring_in_data[7:6] == 2'd3);

    // A frame that moves on in this cycle frees the register for the
    // header, so two frames back to back are both taken.
    always_comb begin
        if (header_reserved) begin
            header_status = STATUS_REJECTED;
        end else if (assembly_full && !move) begin
            header_status = STATUS_BUSY;
        end else begin
            header_status = STATUS_TAKEN;
        end
    end

    assign frame_word    = word_valid & !ring_in_sof & frame_active;
    assign status_word   = frame_word & (word_index == (frame_long ? RULE_STATUS_WORD : NODE_STATUS_WORD));
    assign assembly_word = frame_word & (frame_status == STATUS_TAKEN);

    // ------------------------------------------------------------------
    // Frame tracking
    // ------------------------------------------------------------------

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_sync_n) begin
            frame_aligned <= 1'b0;
        end else if (word_sof) begin
            frame_aligned <= 1'b1;
        end
    end

    // A frame start always ends the frame before it, taken or not.
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_sync_n) begin
            frame_active <= 1'b0;
        end else if (word_sof) begin
            frame_active <= header_here;
        end else if (status_word) begin
            frame_active <= 1'b0;
        end
    end

    // Bit 8 of the kind sets the length, for the reserved kinds as well
    always_ff @(posedge ring_clk) begin
        if (word_sof) begin
            frame_status <= header_status;
            frame_long   <= ring_in_data[8];
            word_index   <= 5'd1;
        end else if (frame_word) begin
            word_index   <= word_index + 5'd1;
        end
    end

    // ------------------------------------------------------------------
    // Forwarding stage
    // ------------------------------------------------------------------

    logic [15:0] forward_data;

    always_comb begin
        if (!word_valid) begin
            forward_data = 16'd0;
        end else if (ring_in_sof) begin
            forward_data = {ring_in_data[15:10] - 6'd1, ring_in_data[9:0]};
        end else if (status_word) begin
            forward_data = {14'd0, frame_status};
        end else begin
            forward_data = ring_in_data;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_sync_n) begin
            ring_out_valid <= 1'b0;
            ring_out_sof   <= 1'b0;
            ring_out_data  <= 16'd0;
        end else begin
            ring_out_valid <= word_valid;
            ring_out_sof   <= word_sof;
            ring_out_data  <= forward_data;
        end
    end

    // ------------------------------------------------------------------
    // Frame assembly register
    // ------------------------------------------------------------------

    logic         assembly_kind;
    logic [1:0]   assembly_subset;
    logic [7:0]   assembly_addr;
    logic [255:0] assembly_data;
    logic         assembly_shift;
    logic         assembly_clk;

    always_ff @(posedge ring_clk) begin
        if (header_here && header_status == STATUS_TAKEN) begin
            assembly_kind   <= ring_in_data[8];
            assembly_subset <= ring_in_data[7:6];
        end
        if (assembly_word && word_index == 5'd1) begin
            assembly_addr   <= ring_in_data[7:0];
        end
    end

    // Data words shift in from the bottom, so a node ends up in bits
    // 63:0 and a rule fills all 256 bits, first word at the top.
    assign assembly_shift = assembly_word & (word_index != 5'd1) & !status_word;

    tcls_clock_gate u_assembly_gate (
        .clk         (ring_clk),
        .enable      (assembly_shift),
        .test_enable (scan_en),
        .gated_clk   (assembly_clk)
    );

    always_ff @(posedge assembly_clk) begin
        assembly_data <= {assembly_data[239:0], ring_in_data};
    end

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_sync_n) begin
            assembly_full <= 1'b0;
        end else if (assembly_word && status_word) begin
            assembly_full <= 1'b1;
        end else if (move) begin
            assembly_full <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Write payload register and request
    // ------------------------------------------------------------------

    logic ack_synced;
    logic payload_pending;
    logic request_armed;
    logic payload_clk;

    tcls_bit_sync u_ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_sync_n),
        .d     (wr_ack),
        .q     (ack_synced)
    );

    assign move = assembly_full & !payload_pending & !ack_synced;

    // The payload has no reset. A core that still sees the request after
    // a ring reset copies it intact, and the next move is many cycles away.
    tcls_clock_gate u_payload_gate (
        .clk         (ring_clk),
        .enable      (move),
        .test_enable (scan_en),
        .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
        wr_kind   <= assembly_kind;
        wr_subset <= assembly_subset;
        wr_addr   <= assembly_addr;
        wr_data   <= assembly_data;
    end

    // A frame in the payload register stays pending until the core has
    // acknowledged its write. A ring reset keeps it: the master resends
    // only the last frame taken, which can be a later one held in the
    // assembly register. Its power-up value is therefore undefined.
    always_ff @(posedge ring_clk) begin
        if (move) begin
            payload_pending <= 1'b1;
        end else if (ack_synced) begin
            payload_pending <= 1'b0;
        end
    end

    // After a ring reset the request waits until a frame has been taken,
    // so that the undefined power-up value of payload_pending raises no
    // request while the ring is idle. The master's resend is taken first.
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_sync_n) begin
            request_armed <= 1'b0;
        end else if (assembly_word && status_word) begin
            request_armed <= 1'b1;
        end
    end

    // The request rises one cycle after the payload, which gives the
    // payload a whole ring cycle to settle at the core copy register.
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_sync_n) begin
            wr_req <= 1'b0;
        end else begin
            wr_req <= payload_pending & request_armed & !ack_synced;
        end
    end

endmodule
