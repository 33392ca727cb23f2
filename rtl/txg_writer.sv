// ----------------------------------------------------------------------
// txg_writer.sv : completion writer and bank arbitration
// ----------------------------------------------------------------------

module txg_writer (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    beat_valid,
  output logic                    beat_ready,
  input  logic [511:0]            beat_data,
  input  logic [63:0]             beat_keep,
  input  logic [6:0]              beat_tag,
  input  logic                    beat_last,

  input  logic [127:0]            slot_allocated,
  input  logic                    alloc_valid,
  input  logic [6:0]              alloc_tag,
  input  logic [2:0]              alloc_line,
  input  logic [6:0]              alloc_delta,

  input  logic [15:0]             rd_en,
  output logic [15:0]             wr_en,
  output logic [15:0][7:0]        wr_row,
  output logic [15:0][127:0]      wr_data,
  output logic                    wr_urgent,

  output logic                    done_valid,
  output logic [6:0]              done_tag,
  output logic                    last_line_valid,
  output logic                    discard_last_valid,
  output logic [6:0]              discard_last_tag
);

  // --------------------------------------------------------------------
  // Per-tag line table
  // --------------------------------------------------------------------

  // start_table holds the word number of word 0 of the tag's next line,
  // 4 * line + (base - first word), modulo 128.
  logic [127:0]      loaded;
  logic [127:0][6:0] start_table;

  logic              w1_valid;
  logic [511:0]      w1_data;
  logic [3:0]        w1_words;
  logic [6:0]        w1_tag;
  logic              w1_last;
  logic              w1_alloc;
  logic              w1_loaded;
  logic [6:0]        w1_start;

  logic              w1_hold;
  logic              w1_ready;
  logic              w1_go;
  logic              beat_take;
  logic [6:0]        lookup_tag;
  logic              lookup_alloc;
  logic              lookup_loaded;
  logic [6:0]        lookup_start;
  logic              lookup_last;
  logic              step;
  logic [3:0]        beat_words;

  logic              fifo_full;

  // Lookup port
  // A held beat looks its tag up again until the table entry arrives;
  // no new beat is taken meanwhile, so one port serves both.
  assign w1_hold = w1_valid & w1_alloc & ~w1_loaded;
  assign w1_ready = w1_valid & w1_alloc & w1_loaded;
  assign w1_go = w1_valid & (~w1_alloc | (w1_loaded & ~fifo_full));

  assign beat_ready = ~w1_valid | w1_go;
  assign beat_take = beat_valid & beat_ready;

  assign lookup_tag = w1_hold ? w1_tag : beat_tag;
  assign lookup_alloc = slot_allocated[lookup_tag];
  assign lookup_loaded = loaded[lookup_tag];
  assign lookup_start = start_table[lookup_tag];
  assign lookup_last = w1_hold ? w1_last : beat_last;
  assign step = (beat_take | w1_hold) & lookup_alloc & lookup_loaded;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      beat_words[c] = |beat_keep[16*c +: 16];
    end
  end

  // Table update
  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= '0;
    end else begin
      if (alloc_valid) begin
        loaded[alloc_tag] <= 1'b1;
      end
      if (step & lookup_last) begin
        loaded[lookup_tag] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      start_table[alloc_tag] <= 7'({alloc_line, 2'b00}) + alloc_delta;
    end
    if (step) begin
      start_table[lookup_tag] <= lookup_start + 7'd4;
    end
  end

  // --------------------------------------------------------------------
  // Beat register
  // --------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      w1_valid <= 1'b0;
    end else if (beat_take) begin
      w1_valid <= 1'b1;
    end else if (w1_go) begin
      w1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      w1_data <= beat_data;
      w1_words <= beat_words;
      w1_tag <= beat_tag;
      w1_last <= beat_last;
      w1_alloc <= lookup_alloc;
      w1_loaded <= lookup_loaded;
      w1_start <= lookup_start;
    end else if (w1_hold) begin
      w1_loaded <= lookup_loaded;
      w1_start <= lookup_start;
    end
  end

  // Beats of a tag without a slot belong to a read from before a core
  // reset, or to no request at all.
  assign discard_last_valid = w1_valid & ~w1_alloc & w1_last;
  assign discard_last_tag = w1_tag;

  // --------------------------------------------------------------------
  // Line placement
  // --------------------------------------------------------------------

  // Word c of the line goes to RAM (start + c) mod 16, so RAM m takes
  // word (m - start) mod 4 of the rotated line. RAMs below the start
  // wrap into the next row.
  logic [15:0]       w1_mask;
  logic [15:0]       w1_wrap;
  logic [7:0]        w1_row;
  logic [7:0]        w1_row_next;
  logic [3:0][127:0] w1_rotated;

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      logic [3:0] offset;
      offset = 4'(m) - w1_start[3:0];
      w1_mask[m] = w1_ready & (offset[3:2] == 2'b00) & w1_words[offset[1:0]];
      w1_wrap[m] = 4'(m) < w1_start[3:0];
    end
    for (int j = 0; j < 4; j++) begin
      logic [1:0] word;
      word = 2'(j) - w1_start[1:0];
      w1_rotated[j] = w1_data[128*word +: 128];
    end
  end

  assign w1_row = {w1_tag[6:2], w1_start[6:4]};
  assign w1_row_next = {w1_tag[6:2], w1_start[6:4] + 3'd1};

  // --------------------------------------------------------------------
  // Write buffer
  // --------------------------------------------------------------------

  // Two lines, oldest in entry 0, so the write takes entry 0 without a
  // pointer mux.
  logic [1:0]             fifo_valid;
  logic [1:0][15:0]       fifo_mask;
  logic [1:0][15:0]       fifo_wrap;
  logic [1:0][7:0]        fifo_row;
  logic [1:0][7:0]        fifo_row_next;
  logic [1:0][6:0]        fifo_tag;
  logic [1:0]             fifo_last;
  logic [1:0][3:0][127:0] fifo_rotated;

  logic              from_fifo;
  logic [15:0]       cand_mask;
  logic [15:0]       cand_wrap;
  logic [7:0]        cand_row;
  logic [7:0]        cand_row_next;
  logic [6:0]        cand_tag;
  logic              cand_last;
  logic [3:0][127:0] cand_rotated;
  logic [15:0]       blocked;
  logic              cand_done;
  logic              push;
  logic              pop;
  logic              push_low;
  logic              push_high;
  logic [15:0]       push_mask;
  logic [1:0]        fifo_valid_next;

  assign fifo_full = fifo_valid[1];
  assign from_fifo = fifo_valid[0];

  // Oldest line first: the buffer, else the beat register
  always_comb begin
    if (from_fifo) begin
      cand_mask = fifo_mask[0];
      cand_wrap = fifo_wrap[0];
      cand_row = fifo_row[0];
      cand_row_next = fifo_row_next[0];
      cand_tag = fifo_tag[0];
      cand_last = fifo_last[0];
      cand_rotated = fifo_rotated[0];
    end else begin
      cand_mask = w1_mask;
      cand_wrap = w1_wrap;
      cand_row = w1_row;
      cand_row_next = w1_row_next;
      cand_tag = w1_tag;
      cand_last = w1_last;
      cand_rotated = w1_rotated;
    end
  end

  // Reads keep their RAMs; the line writes the rest now and the remainder later
  assign blocked = cand_mask & rd_en;
  assign wr_en = cand_mask & ~rd_en;
  assign cand_done = (from_fifo | w1_ready) & (blocked == 16'd0);

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      wr_row[m] = cand_wrap[m] ? cand_row_next : cand_row;
      wr_data[m] = cand_rotated[m % 4];
    end
  end

  assign done_valid = cand_done & cand_last;
  assign done_tag = cand_tag;

  // Last line offered, whether or not a read blocks it this cycle
  assign last_line_valid = (from_fifo | w1_ready) & cand_last;

  // Buffer control
  assign pop = from_fifo & cand_done;
  assign push = w1_ready & w1_go & (from_fifo | ~cand_done);
  assign push_mask = from_fifo ? w1_mask : blocked;
  assign push_low = push & ~(fifo_valid[0] & ~pop);
  assign push_high = push & fifo_valid[0] & ~pop;

  always_comb begin
    fifo_valid_next = fifo_valid;
    if (pop) begin
      fifo_valid_next = {1'b0, fifo_valid[1]};
    end
    if (push_low) begin
      fifo_valid_next[0] = 1'b1;
    end
    if (push_high) begin
      fifo_valid_next[1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_valid <= '0;
    end else begin
      fifo_valid <= fifo_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop & fifo_valid[1]) begin
      fifo_mask[0] <= fifo_mask[1];
    end else if (push_low) begin
      fifo_mask[0] <= push_mask;
    end else if (from_fifo) begin
      fifo_mask[0] <= blocked;
    end
    if (push_high) begin
      fifo_mask[1] <= push_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (pop & fifo_valid[1]) begin
      fifo_wrap[0] <= fifo_wrap[1];
      fifo_row[0] <= fifo_row[1];
      fifo_row_next[0] <= fifo_row_next[1];
      fifo_tag[0] <= fifo_tag[1];
      fifo_last[0] <= fifo_last[1];
      fifo_rotated[0] <= fifo_rotated[1];
    end else if (push_low) begin
      fifo_wrap[0] <= w1_wrap;
      fifo_row[0] <= w1_row;
      fifo_row_next[0] <= w1_row_next;
      fifo_tag[0] <= w1_tag;
      fifo_last[0] <= w1_last;
      fifo_rotated[0] <= w1_rotated;
    end
    if (push_high) begin
      fifo_wrap[1] <= w1_wrap;
      fifo_row[1] <= w1_row;
      fifo_row_next[1] <= w1_row_next;
      fifo_tag[1] <= w1_tag;
      fifo_last[1] <= w1_last;
      fifo_rotated[1] <= w1_rotated;
    end
  end

  // Urgent when the buffer is full, so that reads yield for one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_urgent <= 1'b0;
    end else begin
      wr_urgent <= fifo_valid_next[1];
    end
  end

endmodule
