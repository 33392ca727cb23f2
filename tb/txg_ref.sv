// ----------------------------------------------------------------------
// txg_ref.sv : reference model of packets, drops and tags
// ----------------------------------------------------------------------

package txg_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int QUEUES       = 32;
  localparam int SLOTS        = 4;
  localparam int TAGS         = QUEUES * SLOTS;
  localparam int HEADER_BYTES = 12;
  localparam int USER_BITS    = 103;

  // ----------------------------------------------------------------------
  // Random numbers
  // ----------------------------------------------------------------------

  // The bench keeps its own generator so that every simulator draws the
  // same sequence from one seed.
  class txg_random;
    bit [63:0] state;

    function new(int unsigned seed);
      state = {32'h9e3779b9, seed} ^ 64'h2545f4914f6cdd1d;
      if (state == 0)
        state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    // inclusive range
    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function byte unsigned data_byte();
      bit [31:0] word;
      word = next();
      return word[7:0];
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Fragment request
  // ----------------------------------------------------------------------

  class txg_fragment;
    int           queue;
    int           addr;
    int           len;
    bit           first;
    bit           last;
    int           pkt_len;
    int           batch;
    int           tag;
    byte unsigned data[$];

    function new(int queue, int addr, int len, bit first, bit last, int pkt_len, int batch);
      this.queue   = queue;
      this.addr    = addr;
      this.len     = len;
      this.first   = first;
      this.last    = last;
      this.pkt_len = pkt_len;
      this.batch   = batch;
      this.tag     = -1;
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Packet expectation
  // ----------------------------------------------------------------------

  class txg_packet;
    int           queue;
    int           pkt_len;
    int           batch;
    int           fragments;
    bit           complete;
    byte unsigned bytes[$];
    txg_fragment  parts[$];

    bit           drop;
    bit           error;
    int           payload_len;
    bit [79:0]    fields;
    bit [15:0]    csum;
    bit           csum_valid;

    // cycles seen at the ports, or -1
    int           first_done;
    int           requested;
    int           started;

    function new(int queue, int pkt_len, int batch);
      this.queue      = queue;
      this.pkt_len    = pkt_len;
      this.batch      = batch;
      this.fragments  = 0;
      this.complete   = 0;
      this.first_done = -1;
      this.requested  = -1;
      this.started    = -1;
    endfunction

    function int header_field(int index);
      return int'(bytes[index]) | (int'(bytes[index + 1]) << 8);
    endfunction

    // decide drop, error bit, fields and checksum
    function void finish();
      int declared;
      int flags;
      int gso;
      int gso_base;
      int hdr_len;
      int gso_size;
      int csum_start;
      int csum_offset;
      bit [31:0] sum;

      complete    = 1;
      declared    = pkt_len - HEADER_BYTES;
      payload_len = bytes.size() - HEADER_BYTES;
      error       = bytes.size() != pkt_len;
      drop        = 0;

      if (pkt_len <= HEADER_BYTES || bytes.size() <= HEADER_BYTES) begin
        drop = 1;
        return;
      end

      flags       = bytes[0];
      gso         = bytes[1];
      gso_base    = gso & 8'h7f;
      hdr_len     = header_field(2);
      gso_size    = header_field(4);
      csum_start  = header_field(6);
      csum_offset = header_field(8);
      for (int i = 0; i < 10; i++)
        fields[8*i +: 8] = bytes[i];
      csum_valid = flags[0];

      if ((flags & ~3) != 0)
        drop = 1;
      if (flags[0] && csum_start + csum_offset + 2 > declared)
        drop = 1;
      if (!(gso_base inside {0, 1, 3, 4, 5}))
        drop = 1;
      if (gso[7] && gso_base == 0)
        drop = 1;
      if (gso_base != 0 && (gso_size == 0 || !flags[0] || hdr_len > declared))
        drop = 1;

      // ones-complement sum of big-endian words from csum_start
      sum = 0;
      for (int i = csum_start; i < payload_len; i += 2) begin
        bit [15:0] word;
        word[15:8] = bytes[HEADER_BYTES + i];
        word[7:0]  = (i + 1 < payload_len) ? bytes[HEADER_BYTES + i + 1] : 8'h00;
        sum = sum + word;
        sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
      end
      sum  = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
      csum = sum[15:0];
    endfunction

    function int beats();
      return (payload_len + 63) / 64;
    endfunction

    function bit [63:0] beat_keep(int beat);
      int count;
      count = payload_len - 64 * beat;
      if (count >= 64)
        return '1;
      return (64'h1 << count) - 64'h1;
    endfunction

    function bit [USER_BITS-1:0] beat_user(int beat);
      bit [USER_BITS-1:0] user;
      user          = '0;
      user[79:0]    = fields;
      user[84:80]   = queue[4:0];
      if (beat == beats() - 1) begin
        user[85]     = error;
        user[101:86] = csum;
        user[102]    = csum_valid;
      end
      return user;
    endfunction

    function string describe();
      return $sformatf("queue %0d pkt_len %0d bytes %0d fragments %0d", queue, pkt_len, bytes.size(), fragments);
    endfunction
  endclass

  // Worked example of the partial checksum: payload 00 11 12 34 AB CD FF
  // gives 0xBD02 from byte 2, 0x13BD from byte 1 and 0 from byte 7.
  function automatic int checksum_self_test();
    byte unsigned payload[7] = '{8'h00, 8'h11, 8'h12, 8'h34, 8'hab, 8'hcd, 8'hff};
    int           starts[3]  = '{2, 1, 7};
    int           sums[3]    = '{16'hbd02, 16'h13bd, 16'h0000};
    int           failures;
    failures = 0;
    foreach (starts[k]) begin
      txg_packet packet;
      packet = new(0, 19, 0);
      for (int i = 0; i < 12; i++)
        packet.bytes.push_back(i == 6 ? starts[k] : 8'h00);
      foreach (payload[i])
        packet.bytes.push_back(payload[i]);
      packet.finish();
      if (packet.csum != sums[k])
        failures++;
    end
    return failures;
  endfunction

  // ----------------------------------------------------------------------
  // Received packet
  // ----------------------------------------------------------------------

  class txg_received;
    bit [511:0]         data[$];
    bit [63:0]          keep[$];
    bit [USER_BITS-1:0] user[$];
    bit                 last[$];
  endclass

  // ----------------------------------------------------------------------
  // Reference model
  // ----------------------------------------------------------------------

  typedef enum int {TAG_FREE, TAG_LIVE, TAG_RETURN} tag_state_e;

  // Outstanding bit as the bench knows it. OUT_UNKNOWN marks a tag whose
  // bit a cut-off FLUSH may or may not have cleared.
  typedef enum int {OUT_CLEAR, OUT_SET, OUT_UNKNOWN} outstanding_e;

  class txg_ref;
    tag_state_e   state[TAGS];
    outstanding_e outstanding[TAGS];
    txg_fragment  live[TAGS];
    txg_packet    building[QUEUES];
    txg_packet    expected[QUEUES][$];
    int           dropped;
    int           len_errors;
    int           packets_sent;
    int           beats_sent;

    // Return order: the cycle from which each slot is known to wait, or -1,
    // and the group of the last return, or -1 after a core reset.
    int           now;
    int           wait_from[TAGS];
    int           return_group;

    function new();
      for (int t = 0; t < TAGS; t++) begin
        state[t]       = TAG_RETURN;
        outstanding[t] = OUT_UNKNOWN;
        live[t]        = null;
      end
      clear_queues();
      clear_waits();
      packets_sent = 0;
      beats_sent   = 0;
      now          = 0;
    endfunction

    function void clear_queues();
      for (int q = 0; q < QUEUES; q++) begin
        building[q] = null;
        expected[q].delete();
      end
      dropped    = 0;
      len_errors = 0;
    endfunction

    // slots and credits
    function int free_count(int queue);
      int count;
      count = 0;
      for (int s = 0; s < SLOTS; s++)
        if (state[queue * SLOTS + s] == TAG_FREE)
          count++;
      return count;
    endfunction

    function int total_free();
      int count;
      count = 0;
      for (int t = 0; t < TAGS; t++)
        if (state[t] == TAG_FREE)
          count++;
      return count;
    endfunction

    function int outstanding_count();
      int count;
      count = 0;
      for (int t = 0; t < TAGS; t++)
        if (outstanding[t] != OUT_CLEAR)
          count++;
      return count;
    endfunction

    function int lowest_free(int queue);
      for (int s = 0; s < SLOTS; s++)
        if (state[queue * SLOTS + s] == TAG_FREE)
          return queue * SLOTS + s;
      return -1;
    endfunction

    // request accepted with the tag that the block issued
    function string accept(txg_fragment fragment, int tag);
      string message;

      message = "";
      if (tag < 0 || tag >= TAGS || tag / SLOTS != fragment.queue || state[tag] != TAG_FREE) begin
        message = $sformatf("tag 0x%02h issued for queue %0d is not a free slot of that queue", tag, fragment.queue);
        tag     = lowest_free(fragment.queue);
        if (tag < 0)
          return {message, ", and the queue has no free slot"};
      end

      fragment.tag     = tag;
      state[tag]       = TAG_LIVE;
      outstanding[tag] = OUT_SET;
      live[tag]        = fragment;

      if (fragment.first) begin
        if (building[fragment.queue] != null)
          message = {message, " first fragment while a packet is open"};
        building[fragment.queue] = new(fragment.queue, fragment.pkt_len, fragment.batch);
        expected[fragment.queue].push_back(building[fragment.queue]);
      end
      if (building[fragment.queue] == null)
        return {message, " fragment without an open packet"};

      foreach (fragment.data[i])
        building[fragment.queue].bytes.push_back(fragment.data[i]);
      building[fragment.queue].fragments++;
      building[fragment.queue].parts.push_back(fragment);

      if (fragment.last) begin
        building[fragment.queue].finish();
        if (building[fragment.queue].drop)
          dropped++;
        else if (building[fragment.queue].error)
          len_errors++;
        building[fragment.queue] = null;
      end
      return message;
    endfunction

    // last completion beat of a tag accepted
    function void last_beat(int tag);
      outstanding[tag] = OUT_CLEAR;
    endfunction

    // tag returned on tag_free; returns an error text or ""
    function string tag_free(int tag);
      string message;
      message = group_turn(tag);
      if (state[tag] == TAG_FREE)
        return $sformatf("tag 0x%02h returned twice", tag);
      if (outstanding[tag] == OUT_SET)
        return $sformatf("tag 0x%02h returned while its read is outstanding", tag);
      outstanding[tag] = OUT_CLEAR;
      state[tag]       = TAG_FREE;
      live[tag]        = null;
      return message;
    endfunction

    // core reset: slots and queues clear, outstanding bits stay
    function void core_reset();
      for (int t = 0; t < TAGS; t++) begin
        state[t] = TAG_RETURN;
        live[t]  = null;
      end
      clear_queues();
      clear_waits();
    endfunction

    // ----------------------------------------------------------------------
    // Free-tag return order
    // ----------------------------------------------------------------------

    // The tags form eight groups of sixteen (queues 4g to 4g + 3), which
    // take turns. A slot is known to wait from the cycle in which the last
    // beat of its packet leaves, or from the first cycle after a core reset.
    // It may wait earlier, so only known waits are held against a return.

    function void clear_waits();
      for (int t = 0; t < TAGS; t++)
        wait_from[t] = -1;
      return_group = -1;
    endfunction

    function void clock(int cycle);
      now = cycle;
    endfunction

    // every slot due after a core reset waits from the given cycle on
    function void reset_waits(int from);
      for (int t = 0; t < TAGS; t++)
        if (state[t] == TAG_RETURN && outstanding[t] == OUT_CLEAR)
          wait_from[t] = from;
    endfunction

    // the slots of a packet whose last beat has left, unless returned already
    function void packet_left(txg_packet packet);
      foreach (packet.parts[i])
        if (packet.parts[i].tag >= 0 && live[packet.parts[i].tag] == packet.parts[i])
          wait_from[packet.parts[i].tag] = now;
    endfunction

    // A return in cycle now is picked in the cycle before it, so a slot
    // counts against it when it waited in that cycle.
    function int waiting_in_group(int group);
      for (int t = 16 * group; t < 16 * group + 16; t++)
        if (wait_from[t] >= 0 && wait_from[t] < now)
          return t;
      return -1;
    endfunction

    function string group_turn(int tag);
      int    group;
      int    skipped;
      int    waiting;
      string message;

      group   = tag / 16;
      message = "";
      if (return_group >= 0) begin
        for (int step = 1; step < 8; step++) begin
          skipped = (return_group + step) % 8;
          if (skipped == group)
            break;
          waiting = waiting_in_group(skipped);
          if (waiting >= 0) begin
            message = $sformatf("tag 0x%02h of group %0d returned after a return from group %0d, while tag 0x%02h of group %0d waited from cycle %0d",
                                tag, group, return_group, waiting, skipped, wait_from[waiting]);
            break;
          end
        end
      end
      return_group   = group;
      wait_from[tag] = -1;
      return message;
    endfunction

    // FLUSH written: every bit may be cleared from now on
    function void flush_begin();
      for (int t = 0; t < TAGS; t++)
        if (outstanding[t] == OUT_SET)
          outstanding[t] = OUT_UNKNOWN;
    endfunction

    // FLUSH seen to complete
    function void flush_end();
      for (int t = 0; t < TAGS; t++)
        outstanding[t] = OUT_CLEAR;
    endfunction

    // compare a received packet with the head of its queue
    function string compare(txg_received packet, output txg_packet matched);
      int        queue;
      txg_packet head;

      matched = null;
      queue   = packet.user[0][84:80];
      while (expected[queue].size() > 0 && expected[queue][0].complete && expected[queue][0].drop)
        void'(expected[queue].pop_front());
      if (expected[queue].size() == 0)
        return $sformatf("packet on queue %0d with %0d beats was not expected", queue, packet.data.size());
      head = expected[queue][0];
      if (!head.complete)
        return $sformatf("packet on queue %0d left before its last fragment was requested (%s)", queue, head.describe());
      void'(expected[queue].pop_front());
      matched = head;
      packet_left(head);

      if (packet.data.size() != head.beats())
        return $sformatf("packet on queue %0d has %0d beats, expected %0d (%s)", queue, packet.data.size(), head.beats(), head.describe());

      for (int b = 0; b < packet.data.size(); b++) begin
        bit [63:0]          keep;
        bit [USER_BITS-1:0] user;
        bit [USER_BITS-1:0] mask;

        keep = head.beat_keep(b);
        user = head.beat_user(b);
        mask = '1;

        if (packet.keep[b] !== keep)
          return $sformatf("queue %0d beat %0d tkeep %h, expected %h (%s)", queue, b, packet.keep[b], keep, head.describe());
        if (packet.last[b] !== (b == packet.data.size() - 1))
          return $sformatf("queue %0d beat %0d tlast %b (%s)", queue, b, packet.last[b], head.describe());
        if ((packet.user[b] & mask) !== (user & mask))
          return $sformatf("queue %0d beat %0d tuser %h, expected %h (%s)", queue, b, packet.user[b], user, head.describe());
        for (int i = 0; i < 64; i++)
          if (keep[i] && packet.data[b][8*i +: 8] !== head.bytes[HEADER_BYTES + 64 * b + i])
            return $sformatf("queue %0d beat %0d byte %0d is %h, expected %h (%s)", queue, b, i,
                             packet.data[b][8*i +: 8], head.bytes[HEADER_BYTES + 64 * b + i], head.describe());
      end

      packets_sent++;
      beats_sent += packet.data.size();
      return "";
    endfunction

    // packets still owed once traffic has stopped
    function int owed_packets();
      int count;
      count = 0;
      for (int q = 0; q < QUEUES; q++)
        for (int i = 0; i < expected[q].size(); i++)
          if (!(expected[q][i].complete && expected[q][i].drop))
            count++;
      return count;
    endfunction

    function void discard_drops();
      for (int q = 0; q < QUEUES; q++)
        while (expected[q].size() > 0 && expected[q][0].complete && expected[q][0].drop)
          void'(expected[q].pop_front());
    endfunction
  endclass

endpackage
