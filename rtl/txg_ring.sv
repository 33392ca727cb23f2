// ----------------------------------------------------------------------
// txg_ring.sv : register ring node and clock crossings
// ----------------------------------------------------------------------

module txg_ring (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_clk,
  input  logic        ring_rst,

  input  logic        ring_in_valid,
  input  logic [3:0]  ring_in_hop,
  input  logic        ring_in_write,
  input  logic [5:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,

  output logic        ring_out_valid,
  output logic [3:0]  ring_out_hop,
  output logic        ring_out_write,
  output logic [5:0]  ring_out_addr,
  output logic [31:0] ring_out_data,

  output logic        flush_pulse,
  input  logic        any_outstanding,
  input  logic        drop_event,
  input  logic        len_error_event
);

  localparam logic [31:0] BLOCK_ID = 32'h5458_4701;

  localparam logic [5:0] REG_ID         = 6'd0;
  localparam logic [5:0] REG_CONTROL    = 6'd1;
  localparam logic [5:0] REG_DROPPED    = 6'd2;
  localparam logic [5:0] REG_LEN_ERRORS = 6'd3;
  localparam logic [5:0] REG_STATUS     = 6'd4;

  // --------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------

  logic        flush_req;
  logic        flush_req_core;
  logic        flush_ack;
  logic        snap_req;
  logic        snap_req_core;
  logic        snap_ack;
  logic [15:0] dropped_count;
  logic [15:0] len_error_count;
  logic [32:0] snapshot;

  txg_sync #(
    .WIDTH (1)
  ) u_flush_req_sync (
    .clk (clk),
    .d   (flush_req),
    .q   (flush_req_core)
  );

  txg_sync #(
    .WIDTH (1)
  ) u_snap_req_sync (
    .clk (clk),
    .d   (snap_req),
    .q   (snap_req_core)
  );

  // The flush acknowledge has no reset, so a FLUSH written while the core
  // is in reset completes and clears the outstanding bits. Start-up relies
  // on this to make the free-slot set known by the end of the first reset.
  always_ff @(posedge clk) begin
    flush_ack <= flush_req_core;
  end

  // The snapshot acknowledge resets to 1, so a refresh that a core reset
  // cuts off completes on the ring side without a new snapshot.
  always_ff @(posedge clk) begin
    if (rst) begin
      snap_ack <= 1'b1;
    end else begin
      snap_ack <= snap_req_core;
    end
  end

  assign flush_pulse = flush_req_core & ~flush_ack;

  // Event counters
  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_count <= '0;
      len_error_count <= '0;
    end else begin
      dropped_count <= dropped_count + 16'(drop_event);
      len_error_count <= len_error_count + 16'(len_error_event);
    end
  end

  // Snapshot for the ring mirrors
  // No reset: the ring may be copying it while the core is in reset.
  always_ff @(posedge clk) begin
    if (snap_req_core & ~snap_ack) begin
      snapshot <= {any_outstanding, len_error_count, dropped_count};
    end
  end

  // --------------------------------------------------------------------
  // Ring side
  // --------------------------------------------------------------------

  logic        flush_ack_ring;
  logic        snap_ack_ring;
  logic        flush_running;
  logic [15:0] dropped_mirror;
  logic [15:0] len_error_mirror;
  logic        status_mirror;
  logic        addressed;
  logic        control_write;
  logic [31:0] read_value;

  txg_sync #(
    .WIDTH (1)
  ) u_flush_ack_sync (
    .clk (ring_clk),
    .d   (flush_ack),
    .q   (flush_ack_ring)
  );

  txg_sync #(
    .WIDTH (1)
  ) u_snap_ack_sync (
    .clk (ring_clk),
    .d   (snap_ack),
    .q   (snap_ack_ring)
  );

  assign addressed = ring_in_valid & (ring_in_hop == 4'd0);
  assign control_write = addressed & ring_in_write & (ring_in_addr == REG_CONTROL) & ring_in_data[0];

  // A flush runs from the write until the acknowledge has fallen again,
  // so a write in that time is ignored and every flush that starts raises
  // its request at the edge that takes the write.
  assign flush_running = flush_req | flush_ack_ring;

  // Register read
  always_comb begin
    case (ring_in_addr)
      REG_ID:         read_value = BLOCK_ID;
      REG_CONTROL:    read_value = {31'd0, flush_running};
      REG_DROPPED:    read_value = {16'd0, dropped_mirror};
      REG_LEN_ERRORS: read_value = {16'd0, len_error_mirror};
      REG_STATUS:     read_value = {31'd0, status_mirror};
      default:        read_value = '0;
    endcase
  end

  // Frame register
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_hop <= '0;
      ring_out_write <= 1'b0;
      ring_out_addr <= '0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_hop <= ring_in_valid ? ring_in_hop - 4'd1 : 4'd0;
      ring_out_write <= ring_in_valid & ring_in_write;
      ring_out_addr <= ring_in_valid ? ring_in_addr : 6'd0;
      if (~ring_in_valid) begin
        ring_out_data <= '0;
      end else if (addressed & ~ring_in_write) begin
        ring_out_data <= read_value;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // Flush handshake
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      flush_req <= 1'b0;
    end else if (control_write & ~flush_running) begin
      flush_req <= 1'b1;
    end else if (flush_req & flush_ack_ring) begin
      flush_req <= 1'b0;
    end
  end

  // Mirror handshake
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snap_req <= 1'b0;
      dropped_mirror <= '0;
      len_error_mirror <= '0;
      status_mirror <= 1'b0;
    end else if (~snap_req & ~snap_ack_ring) begin
      snap_req <= 1'b1;
    end else if (snap_req & snap_ack_ring) begin
      snap_req <= 1'b0;
      dropped_mirror <= snapshot[15:0];
      len_error_mirror <= snapshot[31:16];
      status_mirror <= snapshot[32];
    end
  end

endmodule
