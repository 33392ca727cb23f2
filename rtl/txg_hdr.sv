// ----------------------------------------------------------------------
// txg_hdr.sv : virtio-net header check and packet drop
// ----------------------------------------------------------------------

module txg_hdr (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,
  input  logic                pipe_hold,

  input  logic                beat_valid,
  input  logic [75:0][7:0]    beat_data,
  input  logic [75:0]         beat_mask,
  input  logic                beat_first,
  input  logic                beat_last,
  input  logic [4:0]          beat_queue,
  input  logic [16:0]         beat_pay_len,
  input  logic                beat_error,

  output logic                decide_valid,
  output logic                hdr_valid,
  output logic [63:0][7:0]    hdr_data,
  output logic [63:0]         hdr_keep,
  output logic                hdr_last,
  output logic [79:0]         hdr_fields,
  output logic [4:0]          hdr_queue,
  output logic                hdr_error,

  output logic                drop_event,
  output logic                len_error_event
);

  // --------------------------------------------------------------------
  // Header fields of beat 0
  // --------------------------------------------------------------------

  logic [7:0]  flags;
  logic [7:0]  gso_type;
  logic [15:0] hdr_len;
  logic [15:0] gso_size;
  logic [15:0] csum_start;
  logic [15:0] csum_offset;
  logic [79:0] fields;

  assign flags = beat_data[0];
  assign gso_type = beat_data[1];
  assign hdr_len = {beat_data[3], beat_data[2]};
  assign gso_size = {beat_data[5], beat_data[4]};
  assign csum_start = {beat_data[7], beat_data[6]};
  assign csum_offset = {beat_data[9], beat_data[8]};
  assign fields = beat_data[9:0];

  // --------------------------------------------------------------------
  // Drop rules
  // --------------------------------------------------------------------

  logic        no_payload;
  logic        bad_flags;
  logic        bad_csum;
  logic        bad_type;
  logic        bad_ecn;
  logic        bad_gso;
  logic        gso_on;
  logic [17:0] csum_end;
  logic        drop_now;

  // A packet of 12 bytes or fewer leaves byte 12 of beat 0 empty
  assign no_payload = beat_pay_len[16] | (beat_pay_len == 17'd0) | ~beat_mask[12];

  assign bad_flags = |flags[7:2];

  assign csum_end = 18'(csum_start) + 18'(csum_offset) + 18'd2;
  assign bad_csum = flags[0] & (csum_end > 18'(beat_pay_len[15:0]));

  always_comb begin
    case (gso_type[6:0])
      7'd0, 7'd1, 7'd3, 7'd4, 7'd5: bad_type = 1'b0;
      default:                      bad_type = 1'b1;
    endcase
  end

  assign gso_on = gso_type[6:0] != 7'd0;
  assign bad_ecn = gso_type[7] & ~gso_on;
  assign bad_gso = gso_on & ((gso_size == 16'd0) | ~flags[0] | (hdr_len > beat_pay_len[15:0]));

  assign drop_now = no_payload | bad_flags | bad_csum | bad_type | bad_ecn | bad_gso;

  // num_buffers, DATA_VALID and the header mask are not checked
  logic unused;
  assign unused = ^{beat_data[11:10], beat_mask[11:0], flags[1]};

  // --------------------------------------------------------------------
  // Decision stage
  // --------------------------------------------------------------------

  logic        take;
  logic        dropping;
  logic        drop_beat;
  logic        decide_last;
  logic        decide_error;
  logic [79:0] decide_fields;
  logic [4:0]  decide_queue;
  logic [63:0] decide_keep;

  assign take = beat_valid & ~pipe_hold;
  assign drop_beat = beat_first ? drop_now : dropping;

  always_ff @(posedge clk) begin
    if (rst) begin
      dropping <= 1'b0;
      decide_valid <= 1'b0;
      drop_event <= 1'b0;
      len_error_event <= 1'b0;
    end else begin
      drop_event <= take & beat_first & drop_now;
      len_error_event <= take & beat_last & beat_error & ~drop_beat;
      if (take & beat_first) begin
        dropping <= drop_now;
      end
      if (~pipe_hold) begin
        decide_valid <= beat_valid & ~drop_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_last <= 1'b0;
      decide_error <= 1'b0;
      decide_fields <= '0;
      decide_queue <= '0;
      decide_keep <= '0;
    end else if (take) begin
      decide_last <= beat_last;
      decide_error <= beat_last & beat_error;
      decide_queue <= beat_queue;
      decide_keep <= beat_mask[75:12];
      if (beat_first) begin
        decide_fields <= fields;
      end
    end
  end

  logic             decide_clk;
  logic [63:0][7:0] decide_data;

  txg_clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_mode),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    decide_data <= beat_data[75:12];
  end

  // --------------------------------------------------------------------
  // Delay stage, level with the checksum
  // --------------------------------------------------------------------

  logic move;
  logic hdr_clk;

  assign move = decide_valid & ~pipe_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_valid <= 1'b0;
    end else if (~pipe_hold) begin
      hdr_valid <= decide_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_last <= 1'b0;
      hdr_error <= 1'b0;
      hdr_fields <= '0;
      hdr_queue <= '0;
      hdr_keep <= '0;
    end else if (move) begin
      hdr_last <= decide_last;
      hdr_error <= decide_error;
      hdr_fields <= decide_fields;
      hdr_queue <= decide_queue;
      hdr_keep <= decide_keep;
    end
  end

  txg_clock_gate u_hdr_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (test_mode),
    .gated_clk   (hdr_clk)
  );

  always_ff @(posedge hdr_clk) begin
    hdr_data <= decide_data;
  end

endmodule
