// -----------------------------------------------------------------------------
// rqp_model.sv : reference model of the placement engine
// -----------------------------------------------------------------------------
package rqp_model_pkg;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int QUEUES = 1024;

  // Start beat outcomes
  localparam int DECIDE_DISABLED   = 0;
  localparam int DECIDE_TOO_LARGE  = 1;
  localparam int DECIDE_NO_CURRENT = 2;
  localparam int DECIDE_PLACE      = 3;
  localparam int DECIDE_NEW_PAGE   = 4;
  localparam int DECIDE_NO_NEXT    = 5;

  // Slice counters
  localparam int COUNT_PACKETS       = 0;
  localparam int COUNT_DROP_DISABLED = 1;
  localparam int COUNT_DROP_NO_PAGE  = 2;
  localparam int COUNT_DROP_TOO_LARGE = 3;
  localparam int COUNT_LENGTH_ERRORS = 4;

  // Register kinds
  localparam int REGISTER_NONE          = 0;
  localparam int REGISTER_ID            = 1;
  localparam int REGISTER_STATUS        = 2;
  localparam int REGISTER_INGRESS_DROPS = 3;
  localparam int REGISTER_COUNTER       = 4;
  localparam int REGISTER_CONTEXT       = 5;
  localparam int REGISTER_CURSOR        = 6;
  localparam int REGISTER_COMMAND       = 7;

  localparam logic [31:0] ID_VALUE = 32'h5251_5001;

  // A page row change is seen by start beats 16 cycles after it is accepted
  // with the descriptor FIFO empty; with the FIFO full, three refills go first.
  localparam int REFILL_VISIBLE_CYCLES = 16;
  localparam int REFILL_VISIBLE_LIMIT  = 64;

  // ===========================================================================
  // Types
  // ===========================================================================

  typedef struct packed {
    logic [63:0]  address;
    logic [511:0] data;
    logic [63:0]  enables;
    int           packet;
    int           slice_sequence;
  } host_write_t;

  typedef struct packed {
    logic [9:0]   queue;
    logic [2:0]   count;
    logic [127:0] data;
    int           packet0;
    int           packet1;
    int           packet2;
    int           packet3;
    int           trigger;
    int           slice_sequence;
  } completion_t;

  typedef struct packed {
    int          queue;
    int          slice;
    longint      start_cycle;
    int          decision;
    int          length;
    int          beats;
    int          lines;
    int          lines_seen;
    int          last_slice_sequence;
    bit          closed;
    bit          aborted_other;
    bit          tail;
    longint      first_write_cycle;
    longint      last_write_cycle;
    logic [31:0] context_value;
    logic [31:0] cursor_value;
    logic [31:0] cursor_after;
    int          start_stride;
    logic [57:0] page_line;
  } packet_info_t;

  typedef struct packed {
    int          queue;
    bit          clear;
    logic [57:0] line;
    longint      visible_cycle;
  } row_change_t;

  // ===========================================================================
  // Field helpers
  // ===========================================================================

  function automatic int context_log2_stride(logic [31:0] context_value);
    return int'(context_value[3:0]);
  endfunction

  function automatic int context_strides_per_page(logic [31:0] context_value);
    return int'(context_value[14:4]);
  endfunction

  function automatic int context_headroom(logic [31:0] context_value);
    return int'(context_value[20:15]);
  endfunction

  function automatic bit context_enable(logic [31:0] context_value);
    return context_value[31];
  endfunction

  function automatic logic [31:0] make_context(int log2_stride, int strides_per_page, int headroom, bit enable);
    logic [31:0] value;
    value = '0;
    value[3:0] = log2_stride[3:0];
    value[14:4] = strides_per_page[10:0];
    value[20:15] = headroom[5:0];
    value[31] = enable;
    return value;
  endfunction

  function automatic bit context_legal(logic [31:0] value);
    if (value[3:0] < 6 || value[3:0] > 13)
      return 0;
    if (value[14:4] < 1 || value[14:4] > 1024)
      return 0;
    if (value[30:21] != 0)
      return 0;
    return 1;
  endfunction

  function automatic logic [31:0] make_cursor(int stride_index, int page_sequence, int batch_count);
    logic [31:0] value;
    value = '0;
    value[10:0] = stride_index[10:0];
    value[12:11] = page_sequence[1:0];
    value[14:13] = batch_count[1:0];
    return value;
  endfunction

  // Page row slots
  function automatic logic [57:0] row_line(logic [127:0] row, int slot);
    return slot == 0 ? row[57:0] : row[121:64];
  endfunction

  function automatic bit row_valid(logic [127:0] row, int slot);
    return slot == 0 ? row[58] : row[122];
  endfunction

  function automatic logic [1:0] row_tag(logic [127:0] row, int slot);
    return slot == 0 ? row[60:59] : row[124:123];
  endfunction

  function automatic logic [127:0] row_post(logic [127:0] row, logic [57:0] line);
    logic [127:0] result;
    logic [1:0]   post_count;
    result = row;
    post_count = row[62:61];
    if (post_count[0] == 1'b0) begin
      result[57:0] = line;
      result[58] = 1'b1;
      result[60:59] = post_count;
    end else begin
      result[121:64] = line;
      result[122] = 1'b1;
      result[124:123] = post_count;
    end
    result[62:61] = post_count + 2'd1;
    return result;
  endfunction

  // Strides claimed
  function automatic int stride_count(logic [31:0] context_value, int length);
    int log2_stride;
    int count;
    log2_stride = context_log2_stride(context_value);
    count = (context_headroom(context_value) + length + (1 << log2_stride) - 1) >> log2_stride;
    return count < 1 ? 1 : count;
  endfunction

  // Decision table of a start beat
  function automatic int decide(logic [31:0] context_value, logic [31:0] cursor_value, logic [127:0] row,
                                int length, output logic [57:0] page_line, output int start_stride);
    int          count;
    int          per_page;
    int          index;
    logic [1:0]  sequence_now;
    int          current_slot;
    int          next_slot;
    page_line = '0;
    start_stride = 0;
    count = stride_count(context_value, length);
    per_page = context_strides_per_page(context_value);
    index = int'(cursor_value[10:0]);
    sequence_now = cursor_value[12:11];
    current_slot = int'(sequence_now[0]);
    next_slot = 1 - current_slot;
    if (!context_enable(context_value))
      return DECIDE_DISABLED;
    if (count > per_page)
      return DECIDE_TOO_LARGE;
    if (!(row_valid(row, current_slot) && row_tag(row, current_slot) == sequence_now))
      return DECIDE_NO_CURRENT;
    if (index + count <= per_page) begin
      page_line = row_line(row, current_slot);
      start_stride = index;
      return DECIDE_PLACE;
    end
    if (row_valid(row, next_slot) && row_tag(row, next_slot) == sequence_now + 2'd1) begin
      page_line = row_line(row, next_slot);
      start_stride = 0;
      return DECIDE_NEW_PAGE;
    end
    return DECIDE_NO_NEXT;
  endfunction

  function automatic bit decision_placed(int decision);
    return decision == DECIDE_PLACE || decision == DECIDE_NEW_PAGE;
  endfunction

  function automatic bit decision_page_dependent(int decision);
    return decision == DECIDE_NO_CURRENT || decision == DECIDE_NO_NEXT;
  endfunction

  function automatic string decision_name(int decision);
    case (decision)
      DECIDE_DISABLED:   return "disabled";
      DECIDE_TOO_LARGE:  return "too large";
      DECIDE_NO_CURRENT: return "no current page";
      DECIDE_PLACE:      return "placed";
      DECIDE_NEW_PAGE:   return "placed on next page";
      DECIDE_NO_NEXT:    return "no next page";
      default:           return "unknown";
    endcase
  endfunction

  // Register decode
  function automatic void decode_register(logic [15:0] address, output int kind, output int index);
    logic [15:0] word;
    word = {address[15:2], 2'b00};
    index = 0;
    kind = REGISTER_NONE;
    if (word == 16'h0000)
      kind = REGISTER_ID;
    else if (word == 16'h0004)
      kind = REGISTER_STATUS;
    else if (word == 16'h0008)
      kind = REGISTER_INGRESS_DROPS;
    else if (word >= 16'h0100 && word < 16'h0180) begin
      index = int'((word - 16'h0100) >> 2);
      if ((index & 7) <= 4)
        kind = REGISTER_COUNTER;
    end else if (word >= 16'h1000 && word < 16'h2000) begin
      kind = REGISTER_CONTEXT;
      index = int'((word - 16'h1000) >> 2);
    end else if (word >= 16'h2000 && word < 16'h3000) begin
      kind = REGISTER_CURSOR;
      index = int'((word - 16'h2000) >> 2);
    end else if (word >= 16'h3000 && word < 16'h4000) begin
      kind = REGISTER_COMMAND;
      index = int'((word - 16'h3000) >> 2);
    end
  endfunction

  // ===========================================================================
  // Model
  // ===========================================================================

  class rqp_model;

    // Queue state
    logic [31:0]  context_table [QUEUES];
    logic [31:0]  cursor_table [QUEUES];
    logic [31:0]  records [QUEUES][4];
    int           record_packets [QUEUES][4];

    // Page rows, all changes and surely seen
    logic [127:0] rows [QUEUES];
    logic [127:0] rows_visible [QUEUES];
    row_change_t  pending_changes [$];
    longint       last_visible_cycle;

    // Counters
    int unsigned  counters [4][5];
    int unsigned  ingress_drops;

    // Expected outputs
    host_write_t  expected_writes [QUEUES][$];
    completion_t  expected_completions [QUEUES][$];
    int           slice_generated [4];
    bit           slice_unseen [4][int];
    int           slice_completions [4];
    bit           slice_completions_unseen [4][int];

    // Packets in acceptance order
    packet_info_t packets [$];

    // Recent cursor values
    logic [31:0]  cursor_history [QUEUES][$];
    longint       cursor_history_cycle [QUEUES][$];

    // Open packet
    bit           open;
    int           open_id;
    int           open_queue;
    int           open_decision;
    int           open_length;
    int           open_headroom;
    int           open_slot;
    bit           open_new_page;
    int           open_start_stride;
    logic [57:0]  open_line;
    int           open_drop_batch;
    int           open_beats;
    int           open_end_bytes;
    int           open_next_line;
    byte unsigned open_bytes [$];

    function new();
      core_reset(0);
    endfunction

    // -------------------------------------------------------------------------
    // Reset
    // -------------------------------------------------------------------------

    function void core_reset(longint cycle);
      for (int q = 0; q < QUEUES; q++) begin
        context_table[q] = '0;
        cursor_table[q] = '0;
        rows[q] = '0;
        rows_visible[q] = '0;
        for (int r = 0; r < 4; r++) begin
          records[q][r] = '0;
          record_packets[q][r] = -1;
        end
        expected_writes[q].delete();
        expected_completions[q].delete();
        cursor_history[q].delete();
        cursor_history_cycle[q].delete();
        note_cursor(q, cycle);
      end
      for (int s = 0; s < 4; s++) begin
        for (int c = 0; c < 5; c++)
          counters[s][c] = 0;
        slice_unseen[s].delete();
        slice_completions_unseen[s].delete();
      end
      ingress_drops = 0;
      pending_changes.delete();
      last_visible_cycle = 0;
      for (int p = 0; p < packets.size(); p++)
        packets[p].closed = 1;
      open = 0;
      open_id = -1;
      open_bytes.delete();
    endfunction

    // -------------------------------------------------------------------------
    // Page rows
    // -------------------------------------------------------------------------

    // Refill visibility chain
    function longint next_visible_cycle(longint cycle);
      longint base;
      base = cycle > last_visible_cycle ? cycle : last_visible_cycle;
      last_visible_cycle = base + REFILL_VISIBLE_CYCLES;
      if (last_visible_cycle > cycle + REFILL_VISIBLE_LIMIT)
        last_visible_cycle = cycle + REFILL_VISIBLE_LIMIT;
      return last_visible_cycle;
    endfunction

    function void post(int queue, logic [57:0] line, longint cycle);
      row_change_t change;
      rows[queue] = row_post(rows[queue], line);
      change.queue = queue;
      change.clear = 0;
      change.line = line;
      change.visible_cycle = next_visible_cycle(cycle);
      pending_changes.push_back(change);
    endfunction

    function void clear_row(int queue, longint cycle);
      row_change_t change;
      rows[queue] = '0;
      change.queue = queue;
      change.clear = 1;
      change.line = '0;
      change.visible_cycle = next_visible_cycle(cycle);
      pending_changes.push_back(change);
    endfunction

    function void settle(longint cycle);
      while (pending_changes.size() > 0 && pending_changes[0].visible_cycle <= cycle) begin
        row_change_t change;
        change = pending_changes.pop_front();
        if (change.clear)
          rows_visible[change.queue] = '0;
        else
          rows_visible[change.queue] = row_post(rows_visible[change.queue], change.line);
      end
    endfunction

    // Outcome of a start beat of queue that is accepted in cycle or later, with an optional
    // post not yet accepted. It is certain only when every mix of pending changes agrees.
    function int predict(int queue, int length, longint cycle, output bit certain,
                         input bit extra_post = 0, input logic [57:0] extra_line = '0);
      logic [127:0] row;
      logic [57:0]  line;
      logic [57:0]  first_line;
      int           start_stride;
      int           first_decision;
      int           decision;
      settle(cycle);
      row = rows_visible[queue];
      first_decision = decide(context_table[queue], cursor_table[queue], row, length, first_line, start_stride);
      certain = 1;
      foreach (pending_changes[i]) begin
        if (pending_changes[i].queue == queue) begin
          if (pending_changes[i].clear)
            row = '0;
          else
            row = row_post(row, pending_changes[i].line);
          decision = decide(context_table[queue], cursor_table[queue], row, length, line, start_stride);
          if (decision != first_decision || line != first_line)
            certain = 0;
        end
      end
      if (extra_post) begin
        row = row_post(row, extra_line);
        decision = decide(context_table[queue], cursor_table[queue], row, length, line, start_stride);
        if (decision != first_decision || line != first_line)
          certain = 0;
      end
      return first_decision;
    endfunction

    // -------------------------------------------------------------------------
    // Ingress beats
    // -------------------------------------------------------------------------

    function void beat(logic [63:0] side, logic [511:0] data, longint cycle);
      bit start_flag;
      bit end_flag;
      bit aborted_other;
      start_flag = side[26];
      end_flag = side[27];
      aborted_other = 0;
      settle(cycle);

      if (!open && !start_flag) begin
        ingress_drops++;
        return;
      end
      if (open && start_flag) begin
        close_packet(1, cycle);
        aborted_other = 1;
      end
      if (start_flag)
        open_packet(side, cycle, aborted_other);

      add_beat(side, data, end_flag);
      if (end_flag)
        close_packet(0, cycle);
    endfunction

    function void open_packet(logic [63:0] side, longint cycle, bit aborted_other);
      packet_info_t info;
      int           queue;
      int           slice;
      int           length;
      logic [31:0]  cursor_value;
      int           count;
      int           batch;

      queue = int'(side[9:0]);
      slice = queue >> 8;
      length = int'(side[25:10]);
      cursor_value = cursor_table[queue];
      batch = int'(cursor_value[14:13]);

      open = 1;
      open_id = packets.size();
      open_queue = queue;
      open_length = length;
      open_headroom = context_headroom(context_table[queue]);
      open_decision = decide(context_table[queue], cursor_value, rows[queue], length, open_line, open_start_stride);
      open_slot = batch;
      open_new_page = open_decision == DECIDE_NEW_PAGE;
      open_drop_batch = 0;
      open_beats = 0;
      open_end_bytes = 0;
      open_next_line = 0;
      open_bytes.delete();

      count = stride_count(context_table[queue], length);
      case (open_decision)
        DECIDE_DISABLED:
          counters[slice][COUNT_DROP_DISABLED]++;
        DECIDE_TOO_LARGE:
          counters[slice][COUNT_DROP_TOO_LARGE]++;
        DECIDE_NO_CURRENT, DECIDE_NO_NEXT: begin
          counters[slice][COUNT_DROP_NO_PAGE]++;
          open_drop_batch = batch;
          cursor_table[queue][14:13] = 2'd0;
        end
        DECIDE_PLACE: begin
          counters[slice][COUNT_PACKETS]++;
          cursor_table[queue] = make_cursor(int'(cursor_value[10:0]) + count, int'(cursor_value[12:11]),
                                            batch == 3 ? 0 : batch + 1);
        end
        DECIDE_NEW_PAGE: begin
          counters[slice][COUNT_PACKETS]++;
          cursor_table[queue] = make_cursor(count, int'(cursor_value[12:11]) + 1, 0);
        end
        default: ;
      endcase
      if (decision_placed(open_decision))
        record_packets[queue][batch] = open_id;
      note_cursor(queue, cycle);

      info = '0;
      info.queue = queue;
      info.slice = slice;
      info.start_cycle = cycle;
      info.decision = open_decision;
      info.length = length;
      info.last_slice_sequence = -1;
      info.aborted_other = aborted_other;
      info.first_write_cycle = -1;
      info.last_write_cycle = -1;
      info.context_value = context_table[queue];
      info.cursor_value = cursor_value;
      info.cursor_after = cursor_table[queue];
      info.start_stride = open_start_stride;
      info.page_line = open_line;
      packets.push_back(info);
    endfunction

    function void add_beat(logic [63:0] side, logic [511:0] data, bit end_flag);
      int bytes;
      bytes = end_flag ? 64 - int'(side[33:28]) : 64;
      open_beats++;
      open_end_bytes = bytes;
      packets[open_id].beats = open_beats;
      if (!decision_placed(open_decision))
        return;
      for (int i = 0; i < bytes; i++)
        if (open_bytes.size() < open_length)
          open_bytes.push_back(data[8*i +: 8]);
      emit_lines(open_bytes.size() == open_length);
    endfunction

    // Lines whose bytes are known
    function void emit_lines(bit final_bytes);
      int written;
      written = open_bytes.size();
      forever begin
        int first_byte;
        int last_byte;
        host_write_t write;
        int slice;
        first_byte = open_next_line * 64 - open_headroom;
        if (first_byte < 0)
          first_byte = 0;
        last_byte = open_next_line * 64 + 63 - open_headroom;
        if (first_byte >= written)
          break;
        if (last_byte >= written && !final_bytes)
          break;
        if (last_byte >= written)
          last_byte = written - 1;

        write = '0;
        write.address = {open_line + (58'(open_start_stride) << (context_log2_stride(context_table[open_queue]) - 6))
                         + 58'(open_next_line), 6'd0};
        for (int j = first_byte; j <= last_byte; j++) begin
          int offset;
          offset = (open_headroom + j) % 64;
          write.data[8*offset +: 8] = open_bytes[j];
          write.enables[offset] = 1'b1;
        end
        slice = open_queue >> 8;
        write.packet = open_id;
        write.slice_sequence = slice_generated[slice];
        slice_unseen[slice][slice_generated[slice]] = 1'b1;
        slice_generated[slice]++;
        expected_writes[open_queue].push_back(write);
        packets[open_id].lines++;
        packets[open_id].last_slice_sequence = write.slice_sequence;
        open_next_line++;
      end
    endfunction

    function void close_packet(bit aborted, longint cycle);
      int          queue;
      int          slice;
      bit          length_error;
      logic [31:0] record;
      queue = open_queue;
      slice = queue >> 8;

      if (decision_placed(open_decision)) begin
        emit_lines(1);
        length_error = aborted || open_length == 0 || open_beats != (open_length + 63) / 64
                       || open_end_bytes != open_length - 64 * (open_beats - 1);
        record = '0;
        record[31:16] = open_length[15:0];
        record[15:6] = open_start_stride[9:0];
        record[5] = open_new_page;
        record[4] = length_error;
        records[queue][open_slot] = record;
        if (length_error)
          counters[slice][COUNT_LENGTH_ERRORS]++;
        if (open_slot == 3 || open_new_page)
          send_batch(queue, open_slot + 1, open_id);
      end else if (decision_page_dependent(open_decision) && open_drop_batch > 0) begin
        send_batch(queue, open_drop_batch, open_id);
      end

      packets[open_id].closed = 1;
      packets[open_id].tail = packets[open_id].lines > packets[open_id].beats;
      open = 0;
      open_bytes.delete();
    endfunction

    function void send_batch(int queue, int count, int trigger);
      completion_t completion;
      int          slice;
      slice = queue >> 8;
      completion = '0;
      completion.queue = queue[9:0];
      completion.count = count[2:0];
      for (int r = 0; r < count; r++)
        completion.data[32*r +: 32] = records[queue][r];
      completion.packet0 = count > 0 ? record_packets[queue][0] : -1;
      completion.packet1 = count > 1 ? record_packets[queue][1] : -1;
      completion.packet2 = count > 2 ? record_packets[queue][2] : -1;
      completion.packet3 = count > 3 ? record_packets[queue][3] : -1;
      completion.trigger = trigger;
      completion.slice_sequence = slice_completions[slice];
      slice_completions_unseen[slice][slice_completions[slice]] = 1'b1;
      slice_completions[slice]++;
      expected_completions[queue].push_back(completion);
    endfunction

    function string describe(int id);
      packet_info_t info;
      info = packets[id];
      return $sformatf("packet %0d: queue %0d, start beat in cycle %0d, length %0d, %0d beats, %s, context %h, cursor %h then %h, start stride %0d of page line %h",
                       id, info.queue, info.start_cycle, info.length, info.beats, decision_name(info.decision),
                       info.context_value, info.cursor_value, info.cursor_after, info.start_stride, info.page_line);
    endfunction

    function void note_cursor(int queue, longint cycle);
      cursor_history[queue].push_back(cursor_table[queue]);
      cursor_history_cycle[queue].push_back(cycle);
      if (cursor_history[queue].size() > 64) begin
        void'(cursor_history[queue].pop_front());
        void'(cursor_history_cycle[queue].pop_front());
      end
    endfunction

    // Cursor read during traffic
    function bit cursor_plausible(int queue, logic [31:0] value, longint from_cycle);
      for (int i = cursor_history[queue].size() - 1; i >= 0; i--) begin
        if (cursor_history[queue][i] == value)
          return 1;
        if (cursor_history_cycle[queue][i] < from_cycle)
          break;
      end
      return 0;
    endfunction

    // -------------------------------------------------------------------------
    // Observed outputs
    // -------------------------------------------------------------------------

    function void write_seen(host_write_t write, longint cycle);
      int slice;
      slice = packets[write.packet].slice;
      packets[write.packet].lines_seen++;
      if (packets[write.packet].first_write_cycle < 0)
        packets[write.packet].first_write_cycle = cycle;
      packets[write.packet].last_write_cycle = cycle;
      if (slice_unseen[slice].exists(write.slice_sequence))
        slice_unseen[slice].delete(write.slice_sequence);
    endfunction

    // Oldest unseen write of a slice
    function int slice_first_unseen(int slice);
      int sequence_number;
      if (slice_unseen[slice].first(sequence_number))
        return sequence_number;
      return slice_generated[slice];
    endfunction

    function void completion_seen(completion_t completion);
      int slice;
      slice = int'(completion.queue) >> 8;
      if (slice_completions_unseen[slice].exists(completion.slice_sequence))
        slice_completions_unseen[slice].delete(completion.slice_sequence);
    endfunction

    // Oldest completion of a slice not yet taken at cpl_*
    function int slice_first_unseen_completion(int slice);
      int sequence_number;
      if (slice_completions_unseen[slice].first(sequence_number))
        return sequence_number;
      return slice_completions[slice];
    endfunction

    function bit packet_writes_done(int id, longint before_cycle);
      if (id < 0)
        return 1;
      if (!packets[id].closed)
        return 0;
      if (packets[id].lines_seen != packets[id].lines)
        return 0;
      if (packets[id].lines > 0 && packets[id].last_write_cycle >= before_cycle)
        return 0;
      return 1;
    endfunction

    function int outstanding_writes();
      int total;
      total = 0;
      for (int q = 0; q < QUEUES; q++)
        total += expected_writes[q].size();
      return total;
    endfunction

    function int outstanding_completions();
      int total;
      total = 0;
      for (int q = 0; q < QUEUES; q++)
        total += expected_completions[q].size();
      return total;
    endfunction

    // -------------------------------------------------------------------------
    // Registers
    // -------------------------------------------------------------------------

    // Expected response and target slice
    function void expect_access(logic [15:0] address, bit write, logic [31:0] wdata, bit core_ready,
                                output bit slverr, output logic [31:0] rdata, output int slice);
      int kind;
      int index;
      decode_register(address, kind, index);
      slverr = 0;
      rdata = '0;
      slice = -1;
      case (kind)
        REGISTER_ID: begin
          slverr = write;
          rdata = write ? 32'd0 : ID_VALUE;
        end
        REGISTER_STATUS: begin
          slverr = write;
          rdata = write ? 32'd0 : {31'd0, core_ready};
        end
        REGISTER_INGRESS_DROPS: begin
          slverr = write || !core_ready;
          rdata = slverr ? 32'd0 : ingress_drops;
        end
        REGISTER_COUNTER: begin
          slverr = write || !core_ready;
          rdata = slverr ? 32'd0 : counters[index >> 3][index & 7];
          slice = slverr ? -1 : index >> 3;
        end
        REGISTER_CONTEXT: begin
          if (!core_ready)
            slverr = 1;
          else if (write)
            slverr = !context_legal(wdata);
          else
            rdata = context_table[index];
          slice = slverr ? -1 : index >> 8;
        end
        REGISTER_CURSOR: begin
          slverr = write || !core_ready;
          rdata = slverr ? 32'd0 : cursor_table[index];
          slice = slverr ? -1 : index >> 8;
        end
        REGISTER_COMMAND: begin
          if (!write || !core_ready)
            slverr = 1;
          else if (wdata == 32'd1)
            slverr = context_enable(context_table[index]);
          else if (wdata == 32'd2)
            slverr = 0;
          else
            slverr = 1;
          slice = (write && core_ready && (wdata == 32'd1 || wdata == 32'd2)) ? index >> 8 : -1;
        end
        default:
          slverr = 1;
      endcase
    endfunction

    // Effect of an accepted access
    function void apply_access(logic [15:0] address, bit write, logic [31:0] wdata, longint cycle);
      int kind;
      int index;
      decode_register(address, kind, index);
      if (!write)
        return;
      if (kind == REGISTER_CONTEXT) begin
        context_table[index] = wdata;
      end else if (kind == REGISTER_COMMAND && wdata == 32'd1) begin
        clear_row(index, cycle);
        cursor_table[index] = '0;
        for (int r = 0; r < 4; r++) begin
          records[index][r] = '0;
          record_packets[index][r] = -1;
        end
        note_cursor(index, cycle);
      end else if (kind == REGISTER_COMMAND && wdata == 32'd2) begin
        int batch;
        batch = int'(cursor_table[index][14:13]);
        if (batch > 0) begin
          send_batch(index, batch, -1);
          cursor_table[index][14:13] = 2'd0;
          note_cursor(index, cycle);
        end
      end
    endfunction

  endclass

endpackage
