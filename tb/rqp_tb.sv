// -----------------------------------------------------------------------------
// rqp_tb.sv : self-checking testbench of the placement engine
// -----------------------------------------------------------------------------
module rqp_tb;

  import rqp_model_pkg::*;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  wire  [11:0]  scan_out;

  logic         in_valid = 1'b0;
  logic [511:0] in_data = '0;
  logic [63:0]  in_side = '0;
  wire          in_ready;

  logic         desc_valid = 1'b0;
  logic [127:0] desc_data = '0;
  wire          desc_ready;

  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [15:0]  apb_addr = '0;
  logic [31:0]  apb_wdata = '0;
  wire  [31:0]  apb_rdata;
  wire          apb_ready;
  wire          apb_slverr;

  wire          hw_valid;
  wire  [63:0]  hw_addr;
  wire  [511:0] hw_data;
  wire  [63:0]  hw_be;
  logic         hw_ready = 1'b1;

  wire          cpl_valid;
  wire  [9:0]   cpl_queue;
  wire  [2:0]   cpl_count;
  wire  [127:0] cpl_data;
  logic         cpl_ready = 1'b1;

  rqp_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_side    (in_side),
    .in_ready   (in_ready),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_ready (desc_ready),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .hw_valid   (hw_valid),
    .hw_addr    (hw_addr),
    .hw_data    (hw_data),
    .hw_be      (hw_be),
    .hw_ready   (hw_ready),
    .cpl_valid  (cpl_valid),
    .cpl_queue  (cpl_queue),
    .cpl_count  (cpl_count),
    .cpl_data   (cpl_data),
    .cpl_ready  (cpl_ready)
  );

  // ===========================================================================
  // Run settings and random numbers
  // ===========================================================================

  string        test_name = "directed";
  int           seed = 1;
  real          clk_period_ns = 1.0;
  real          pclk_period_ns = 10.0;
  real          watchdog_ns = 1.0e6;

  logic [63:0]  random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random64() % 64'(limit));
  endfunction

  function automatic int random_between(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int i = 0; i < 8; i++)
      value[64*i +: 64] = random64();
    return value;
  endfunction

  // ===========================================================================
  // Clocks and watchdog
  // ===========================================================================

  initial begin
    real period;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", period))
      clk_period_ns = period;
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(random64());
    // A slightly long pclk lets the two clocks slide through every phase
    if (test_name == "reset" || test_name == "random" || test_name == "stalls" || test_name == "corners")
      pclk_period_ns = 10.06;
    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(0.25 + 0.01 * (seed % 17));
        forever begin
          #(pclk_period_ns / 2.0);
          pclk = ~pclk;
        end
      end
    join_none
  end

  initial begin
    #1;
    #(watchdog_ns);
    $display("ERROR watchdog expired at %0t in test %s", $time, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // ===========================================================================
  // Error reporting
  // ===========================================================================

  longint       cycle = 0;
  longint       pclk_cycle = 0;
  int           error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR [%s] cycle %0d (%0t): %s", test_name, cycle, $time, message);
    else if (error_count == 41)
      $display("ERROR [%s] further errors not shown", test_name);
  endfunction

  function automatic void note(string message);
    $display("NOTE  [%s] cycle %0d: %s", test_name, cycle, message);
  endfunction

  // ===========================================================================
  // Shared bench state
  // ===========================================================================

  rqp_model     model = new();

  typedef struct {
    int  queue;
    int  length;
    int  beats;
    int  end_bytes;
    bit  no_end;
    bit  stray;
    bit  hold_for_page;
    bit  junk;
  } packet_request_t;

  typedef struct {
    int          queue;
    logic [57:0] line;
  } descriptor_t;

  // ingress driver
  packet_request_t directed_packets [$];
  logic [63:0]  drive_sides [$];
  logic [511:0] drive_data [$];
  bit           ingress_taken = 0;
  bit           presenting = 0;
  int           presenting_start_queue = -1;
  int           presenting_length = 0;
  int           ingress_gap_percent = 0;
  bit           ingress_follow_ready = 0;
  longint       last_start_cycle = 0;
  int           held_reason_queue = -1;

  // random traffic
  bit           random_traffic = 0;
  bit           traffic_pause = 0;
  int           random_queues [$];
  int           random_packets_left = 0;
  int           random_error_percent = 0;
  int           random_stray_percent = 0;
  int           random_junk_percent = 0;
  int           random_repeat_percent = 30;
  int           random_length_limit = 2048;
  bit           random_hold_for_page = 0;
  int           last_random_queue = 0;
  int           closer_queue = 1023;

  // descriptor driver and host
  descriptor_t  descriptor_fifo [$];
  bit           descriptor_taken = 0;
  bit           descriptor_presenting = 0;
  int           descriptor_presenting_queue = -1;
  int           descriptor_gap_percent = 0;
  int           host_posted [QUEUES];
  int           host_queued [QUEUES];
  int           host_retired [QUEUES];
  bit           host_auto [QUEUES];
  int           host_lazy_limit [QUEUES];
  longint       host_due [QUEUES];
  bit           want_post [QUEUES];
  int           last_page_drop [QUEUES];
  int           auto_queues [$];
  int           max_seen_packet = -1;
  bit           queue_used [QUEUES];

  // host memory: each page owns one 16 MB slot above the region base
  logic [63:0]  region_base = 64'h0000_0000_FF00_0000;
  int           page_slots = 0;
  int           page_queue [int];

  // ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_BURSTS = 3;
  localparam int READY_LOW    = 4;
  int           hw_mode = READY_ALWAYS;
  int           hw_percent = 100;
  int           hw_run = 0;
  int           cpl_mode = READY_ALWAYS;
  int           cpl_percent = 100;
  int           cpl_run = 0;
  int           burst_low_max = 120;

  // resets
  bit           core_ready = 0;
  int           reset_epoch = 0;
  int           reset_edges = 0;
  int           release_edges = 0;
  bit           sweeping = 0;
  bit           in_ready_back = 1;
  bit           desc_ready_back = 1;
  int           presetn_edges = 0;
  bit           clk_checks_on = 0;
  bit           pclk_checks_on = 0;
  longint       core_reset_cycle = -1000;

  // output protocol
  bit           hw_waiting = 0;
  logic [63:0]  hw_held_addr;
  logic [511:0] hw_held_data;
  logic [63:0]  hw_held_be;
  bit           cpl_waiting = 0;
  logic [9:0]   cpl_held_queue;
  logic [2:0]   cpl_held_count;
  logic [127:0] cpl_held_data;
  bit           cpl_checked = 0;

  // APB
  bit           apb_core_busy = 0;
  longint       completion_left_cycle [QUEUES];
  longint       last_answer_cycle = -1;
  int           apb_timeout = 4000;
  longint       last_setup_cycle = -1;

  // figures
  longint       last_hw_low_cycle = -1000;
  longint       last_cpl_low_cycle = -1000;
  longint       last_desc_cycle = -1000;
  int           worst_latency = -1;
  int           nominal_latency = 1000;
  longint       write_cycles [$];
  int           write_slices [$];
  int           latency_packets = 0;
  int           left_out [6];
  logic [63:0]  first_line_enables [int];
  int           last_completion_count [QUEUES];
  logic [127:0] last_completion_data [QUEUES];

  // contention of the latency bound
  typedef struct {
    int     packet;
    int     slice;
    longint earliest;
    longint latest;
  } tail_hold_t;

  typedef struct {
    int     bank;
    longint accepted;
    longint visible;
    int     reads;
  } refill_t;

  localparam int LATENCY_BOUND = 12;
  longint       slice_empty_cycle [4];
  longint       packet_quiet_from [int];
  refill_t      refills [$];
  int           bank_queue [4] = '{-1, -1, -1, -1};
  longint       bank_reads [4][$];
  longint       slot_from [$];
  longint       slot_until [$];
  longint       slot_pending_from = -1;
  tail_hold_t   tail_holds [$];
  tail_hold_t   tail_holds_open [$];
  bit           measure_on = 0;
  longint       measure_first = -1;
  longint       measure_last = -1;
  int           measure_beats = 0;
  int           measure_idle = 0;
  int           measure_refused = 0;

  // ===========================================================================
  // Host page helpers
  // ===========================================================================

  function automatic int page_owner(logic [63:0] address);
    logic [63:0] offset;
    int          slot;
    offset = address - region_base;
    if (offset >= (64'(page_slots) << 24))
      return -1;
    slot = int'(offset >> 24);
    if (!page_queue.exists(slot))
      return -1;
    return page_queue[slot];
  endfunction

  function automatic logic [57:0] allocate_page(int queue);
    logic [31:0] context_value;
    longint      size;
    longint      spare_lines;
    logic [63:0] base;
    int          log2_stride;
    int          per_page;
    context_value = model.context_table[queue];
    log2_stride = context_log2_stride(context_value);
    per_page = context_strides_per_page(context_value);
    if (log2_stride < 6 || log2_stride > 13)
      log2_stride = 13;
    if (per_page < 1 || per_page > 1024)
      per_page = 1024;
    size = longint'(per_page) << log2_stride;
    spare_lines = ((longint'(1) << 24) - size) / 64;
    base = region_base + (64'(page_slots) << 24) + 64'(random_below(int'(spare_lines) + 1)) * 64;
    page_queue[page_slots] = queue;
    page_slots++;
    return base[63:6];
  endfunction

  function automatic void queue_page(int queue);
    descriptor_t descriptor;
    descriptor.queue = queue;
    descriptor.line = allocate_page(queue);
    descriptor_fifo.push_back(descriptor);
    host_queued[queue]++;
  endfunction

  // Host state of an initialized queue
  function automatic void host_forget(int queue);
    host_posted[queue] = 0;
    host_queued[queue] = 0;
    host_retired[queue] = 0;
    want_post[queue] = 0;
    host_due[queue] = 0;
    last_page_drop[queue] = -1;
    for (int i = descriptor_fifo.size() - 1; i >= 0; i--)
      if (descriptor_fifo[i].queue == queue && !(i == 0 && descriptor_presenting))
        descriptor_fifo.delete(i);
  endfunction

  function automatic void host_automatic(int queue, int lazy_limit);
    bit known;
    host_auto[queue] = 1;
    host_lazy_limit[queue] = lazy_limit;
    known = 0;
    foreach (auto_queues[i])
      if (auto_queues[i] == queue)
        known = 1;
    if (!known)
      auto_queues.push_back(queue);
  endfunction

  function automatic void host_manual(int queue);
    host_auto[queue] = 0;
    for (int i = auto_queues.size() - 1; i >= 0; i--)
      if (auto_queues[i] == queue)
        auto_queues.delete(i);
  endfunction

  // ===========================================================================
  // Monitor on clk
  // ===========================================================================

  function automatic void core_reset_taken();
    model.core_reset(cycle);
    for (int q = 0; q < QUEUES; q++) begin
      host_posted[q] = 0;
      host_retired[q] = 0;
      host_queued[q] = 0;
      want_post[q] = 0;
      host_due[q] = 0;
      last_page_drop[q] = -1;
    end
    for (int i = descriptor_fifo.size() - 1; i >= 0; i--)
      if (!(i == 0 && descriptor_presenting))
        descriptor_fifo.delete(i);
    if (descriptor_fifo.size() > 0)
      host_queued[descriptor_fifo[0].queue] = 1;
    for (int q = 0; q < QUEUES; q++)
      host_auto[q] = 0;
    auto_queues.delete();
    max_seen_packet = model.packets.size() - 1;
    cpl_checked = 0;
    hw_waiting = 0;
    cpl_waiting = 0;
    core_ready = 0;
    reset_epoch++;
    core_reset_cycle = cycle;
    bank_queue = '{-1, -1, -1, -1};
  endfunction

  function automatic void track_core_reset();
    if (!rst_n) begin
      reset_edges++;
      release_edges = 0;
      sweeping = 1;
      in_ready_back = 0;
      desc_ready_back = 0;
      if (reset_edges == 4)
        core_reset_taken();
      if (reset_edges >= 4 && clk_checks_on) begin
        if (in_ready !== 1'b0 || desc_ready !== 1'b0)
          fail($sformatf("in_ready %b desc_ready %b in cycle %0d of the core reset, expected 0",
                         in_ready, desc_ready, reset_edges));
        if (hw_valid !== 1'b0 || cpl_valid !== 1'b0)
          fail($sformatf("hw_valid %b cpl_valid %b in cycle %0d of the core reset, expected 0",
                         hw_valid, cpl_valid, reset_edges));
      end
      return;
    end
    reset_edges = 0;
    if (!sweeping)
      return;
    release_edges++;
    if (!in_ready_back && in_ready === 1'b1) begin
      in_ready_back = 1;
      if (release_edges <= 256 && clk_checks_on)
        fail($sformatf("in_ready rose %0d cycles after the core reset ended, before a 256-row sweep can end",
                       release_edges));
    end
    if (!desc_ready_back && desc_ready === 1'b1) begin
      desc_ready_back = 1;
      if (release_edges <= 256 && clk_checks_on)
        fail($sformatf("desc_ready rose %0d cycles after the core reset ended, before a 256-row sweep can end",
                       release_edges));
    end
    if (!(in_ready_back && desc_ready_back) && clk_checks_on && (hw_valid !== 1'b0 || cpl_valid !== 1'b0))
      fail($sformatf("hw_valid %b cpl_valid %b during the sweep", hw_valid, cpl_valid));
    if (in_ready_back && desc_ready_back) begin
      sweeping = 0;
    end else if (release_edges == 301) begin
      fail($sformatf("in_ready %b desc_ready %b still low 300 cycles after the core reset ended",
                     in_ready, desc_ready));
    end
  endfunction

  // Tail-line hold of a packet that has just closed. A dropped packet holds
  // its slice as if its lines were sent, and an abort costs a bubble.
  function automatic void note_packet_end(int id, bit aborted);
    packet_info_t info;
    tail_hold_t   hold;
    int           bytes;
    int           lines;
    bit           held;
    info = model.packets[id];
    if (decision_placed(info.decision)) begin
      held = info.tail;
    end else begin
      bytes = aborted ? 64 * info.beats : 64 * (info.beats - 1) + 64 - int'(in_side[33:28]);
      if (bytes > info.length)
        bytes = info.length;
      lines = bytes == 0 ? 0 : (context_headroom(info.context_value) + bytes + 63) / 64;
      held = lines > info.beats;
    end
    if (!held && !aborted)
      return;
    hold.packet = id;
    hold.slice = info.slice;

    // The end beat reaches stage 5 five cycles after it is taken
    hold.earliest = cycle + 5;
    hold.latest = -1;
    tail_holds_open.push_back(hold);
  endfunction

  // A start beat reads its page bank unless the bank's entry register holds
  // its queue. Only such reads block a refill, and a refill stalls dispatch
  // after 8 blocked cycles. Reads are counted from 16 cycles before the
  // descriptor is taken, for start beats that waited in the ingress.
  function automatic void note_bank_read(int queue);
    int bank;
    bank = queue & 3;
    if (bank_queue[bank] == queue)
      return;
    bank_queue[bank] = queue;
    bank_reads[bank].push_back(cycle);
    while (bank_reads[bank][0] < cycle - 16)
      void'(bank_reads[bank].pop_front());
    foreach (refills[i])
      if (refills[i].bank == bank && refills[i].visible >= cycle)
        refills[i].reads++;
  endfunction

  function automatic void note_refill(int queue);
    refill_t refill;
    refill.bank = queue & 3;
    refill.accepted = cycle;
    refill.visible = model.pending_changes[model.pending_changes.size() - 1].visible_cycle;
    refill.reads = 0;
    for (int i = 0; i < bank_reads[refill.bank].size(); i++)
      if (bank_reads[refill.bank][i] >= cycle - 16)
        refill.reads++;
    refills.push_back(refill);
  endfunction

  function automatic void take_beat();
    int first_new;
    int open_before;
    open_before = model.open ? model.open_id : -1;
    first_new = model.packets.size();
    model.beat(in_side, in_data, cycle);
    ingress_taken = 1;
    if (in_side[26])
      last_start_cycle = cycle;
    if (measure_on) begin
      if (measure_first < 0)
        measure_first = cycle;
      measure_last = cycle;
      measure_beats++;
    end
    for (int id = first_new; id < model.packets.size(); id++) begin
      if (decision_page_dependent(model.packets[id].decision))
        last_page_drop[model.packets[id].queue] = id;
      packet_quiet_from[id] = slice_empty_cycle[model.packets[id].slice];
      note_bank_read(model.packets[id].queue);
    end
    if (open_before >= 0 && model.packets[open_before].closed)
      note_packet_end(open_before, in_side[26]);
    if (model.packets.size() > first_new && model.packets[model.packets.size() - 1].closed)
      note_packet_end(model.packets.size() - 1, 0);
  endfunction

  function automatic void take_descriptor();
    int queue;
    queue = int'(desc_data[73:64]);
    model.post(queue, desc_data[63:6], cycle);
    descriptor_taken = 1;
    last_desc_cycle = cycle;
    note_refill(queue);
    host_posted[queue]++;
    if (host_queued[queue] > 0)
      host_queued[queue]--;
    if (host_queued[queue] == 0)
      want_post[queue] = 0;
  endfunction

  function automatic bit overlaps(longint earliest, longint latest, longint first, longint last);
    return earliest <= last && latest >= first;
  endfunction

  // Uncontended packets in the sense of the latency bound
  function automatic void note_first_write(int id);
    packet_info_t info;
    int           latency;
    longint       quiet;
    info = model.packets[id];
    latency = int'(cycle - info.start_cycle);
    if (core_reset_cycle >= info.start_cycle - 400 || info.aborted_other) begin
      left_out[0]++;
      return;
    end

    // Ready low since the slice last held nothing
    quiet = packet_quiet_from.exists(id) ? packet_quiet_from[id] : info.start_cycle - 1;
    if (last_hw_low_cycle > quiet || last_cpl_low_cycle > quiet) begin
      left_out[1]++;
      return;
    end

    // Refill stall, configuration slot or tail line in the window
    foreach (refills[i])
      if (refills[i].reads >= 8 && overlaps(refills[i].accepted, refills[i].visible, info.start_cycle, cycle)) begin
        left_out[2]++;
        return;
      end
    if (slot_pending_from >= 0) begin
      left_out[3]++;
      return;
    end
    foreach (slot_from[i])
      if (overlaps(slot_from[i], slot_until[i], info.start_cycle, cycle)) begin
        left_out[3]++;
        return;
      end
    foreach (tail_holds[i])
      if (overlaps(tail_holds[i].earliest, tail_holds[i].latest, info.start_cycle, cycle)) begin
        left_out[4]++;
        return;
      end
    foreach (tail_holds_open[i])
      if (tail_holds_open[i].earliest <= cycle) begin
        left_out[4]++;
        return;
      end

    // Another slice's write granted ahead of it
    for (int i = write_cycles.size() - 1; i >= 0 && write_cycles[i] >= info.start_cycle + nominal_latency; i--)
      if (write_slices[i] != info.slice) begin
        left_out[5]++;
        return;
      end

    latency_packets++;
    if (latency > nominal_latency + 1)
      note($sformatf("packet %0d of queue %0d: start beat in cycle %0d, first write in cycle %0d, %0d cycles",
                     id, info.queue, info.start_cycle, cycle, latency));
    if (latency > worst_latency)
      worst_latency = latency;
  endfunction

  function automatic void close_tail_hold(int index, longint latest);
    tail_holds_open[index].latest = latest;
    tail_holds.push_back(tail_holds_open[index]);
    tail_holds_open.delete(index);
  endfunction

  // A tail-line hold comes at least four cycles before a line made after it
  function automatic void bound_tail_holds(int id, int slice);
    for (int i = tail_holds_open.size() - 1; i >= 0; i--)
      if (tail_holds_open[i].slice == slice
          && (id > tail_holds_open[i].packet
              || (id == tail_holds_open[i].packet && model.packets[id].lines_seen == model.packets[id].lines)))
        close_tail_hold(i, cycle - 3);
  endfunction

  // A slice that holds nothing has passed its dropped packets within a few cycles
  function automatic void track_empty_slices();
    for (int s = 0; s < 4; s++) begin
      if (model.slice_first_unseen(s) != model.slice_generated[s]
          || model.slice_first_unseen_completion(s) != model.slice_completions[s])
        continue;
      slice_empty_cycle[s] = cycle;
      for (int i = tail_holds_open.size() - 1; i >= 0; i--)
        if (tail_holds_open[i].slice == s && tail_holds_open[i].earliest - 5 < cycle)
          close_tail_hold(i, cycle + 10);
    end

    // Windows longer than this are reported anyway
    while (tail_holds.size() > 0 && tail_holds[0].latest < cycle - 1024)
      void'(tail_holds.pop_front());
    while (refills.size() > 0 && refills[0].visible < cycle - 1024)
      void'(refills.pop_front());
    while (slot_until.size() > 0 && slot_until[0] < cycle - 1024) begin
      void'(slot_from.pop_front());
      void'(slot_until.pop_front());
    end
  endfunction

  int           described = 0;

  // Packet history for a mismatch
  function automatic void describe_once(int id);
    int shown;
    if (described >= 3)
      return;
    described++;
    note(model.describe(id));
    shown = 0;
    for (int p = id - 1; p >= 0 && shown < 4; p--)
      if (model.packets[p].queue == model.packets[id].queue) begin
        note($sformatf("  earlier %s", model.describe(p)));
        shown++;
      end
  endfunction

  function automatic void take_write();
    int           owner;
    host_write_t  expected;
    logic [511:0] mask;
    int           id;
    owner = page_owner(hw_addr);
    if (owner < 0) begin
      fail($sformatf("host write to %h (be %h) lies in no posted page", hw_addr, hw_be));
      return;
    end
    if (model.expected_writes[owner].size() == 0) begin
      fail($sformatf("unexpected host write to %h (be %h) in a page of queue %0d, none expected",
                     hw_addr, hw_be, owner));
      return;
    end
    expected = model.expected_writes[owner].pop_front();
    id = expected.packet;
    for (int i = 0; i < 64; i++)
      mask[8*i +: 8] = {8{expected.enables[i]}};
    if (hw_addr !== expected.address || hw_be !== expected.enables) begin
      fail($sformatf("queue %0d packet %0d line %0d: host write address %h be %h, expected address %h be %h",
                     owner, id, model.packets[id].lines_seen, hw_addr, hw_be, expected.address, expected.enables));
      describe_once(id);
    end else if ((hw_data & mask) !== (expected.data & mask)) begin
      fail($sformatf("queue %0d packet %0d line %0d at %h: data %h, expected %h (enabled bytes)",
                     owner, id, model.packets[id].lines_seen, hw_addr, hw_data & mask, expected.data & mask));
      describe_once(id);
    end
    model.write_seen(expected, cycle);
    write_cycles.push_back(cycle);
    write_slices.push_back(model.packets[id].slice);
    if (write_cycles.size() > 256) begin
      void'(write_cycles.pop_front());
      void'(write_slices.pop_front());
    end
    if (id > max_seen_packet)
      max_seen_packet = id;
    bound_tail_holds(id, model.packets[id].slice);
    if (model.packets[id].lines_seen == 1) begin
      first_line_enables[id] = hw_be;
      note_first_write(id);
    end
  endfunction

  function automatic void check_completion();
    completion_t expected;
    int          queue;
    if (cpl_valid !== 1'b1)
      return;
    queue = int'(cpl_queue);

    // Completion after its writes
    if (!cpl_checked) begin
      cpl_checked = 1;
      if (model.expected_completions[queue].size() > 0) begin
        expected = model.expected_completions[queue][0];
        if (!model.packet_writes_done(expected.packet0, cycle) || !model.packet_writes_done(expected.packet1, cycle)
            || !model.packet_writes_done(expected.packet2, cycle) || !model.packet_writes_done(expected.packet3, cycle))
          fail($sformatf("completion of queue %0d (count %0d) presented before the host writes of its packets %0d %0d %0d %0d left",
                         queue, cpl_count, expected.packet0, expected.packet1, expected.packet2, expected.packet3));
      end
    end

    if (cpl_ready !== 1'b1)
      return;
    cpl_checked = 0;
    if (model.expected_completions[queue].size() == 0) begin
      fail($sformatf("unexpected completion of queue %0d count %0d data %h", queue, cpl_count, cpl_data));
      return;
    end
    expected = model.expected_completions[queue].pop_front();
    model.completion_seen(expected);
    completion_left_cycle[queue] = cycle;
    last_completion_count[queue] = int'(cpl_count);
    last_completion_data[queue] = cpl_data;
    if (cpl_count !== expected.count || cpl_data !== expected.data)
      fail($sformatf("completion of queue %0d: count %0d data %h, expected count %0d data %h",
                     queue, cpl_count, cpl_data, expected.count, expected.data));
    if (expected.trigger > max_seen_packet)
      max_seen_packet = expected.trigger;

    // Host retires a page
    for (int r = 0; r < int'(cpl_count) && r < 4; r++) begin
      if (cpl_data[32*r + 5]) begin
        host_retired[queue]++;
        if (host_auto[queue])
          host_due[queue] = cycle + random_below(host_lazy_limit[queue] + 1);
      end
    end
  endfunction

  function automatic void check_holds();
    bit in_reset;
    in_reset = !rst_n || reset_edges > 0 || (cycle - core_reset_cycle) < 8;
    if (hw_waiting && !in_reset)
      if (hw_valid !== 1'b1 || hw_addr !== hw_held_addr || hw_be !== hw_held_be || hw_data !== hw_held_data)
        fail("host write changed or withdrawn while hw_ready was low");
    if (cpl_waiting && !in_reset)
      if (cpl_valid !== 1'b1 || cpl_queue !== cpl_held_queue || cpl_count !== cpl_held_count || cpl_data !== cpl_held_data)
        fail("completion changed or withdrawn while cpl_ready was low");
    hw_waiting = hw_valid === 1'b1 && hw_ready !== 1'b1;
    hw_held_addr = hw_addr;
    hw_held_data = hw_data;
    hw_held_be = hw_be;
    cpl_waiting = cpl_valid === 1'b1 && cpl_ready !== 1'b1;
    cpl_held_queue = cpl_queue;
    cpl_held_count = cpl_count;
    cpl_held_data = cpl_data;
  endfunction

  function automatic void check_unknowns();
    if (!clk_checks_on)
      return;
    if ($isunknown({in_ready, desc_ready, hw_valid, cpl_valid}))
      fail($sformatf("control output unknown: in_ready %b desc_ready %b hw_valid %b cpl_valid %b",
                     in_ready, desc_ready, hw_valid, cpl_valid));
    if (hw_valid === 1'b1 && $isunknown({hw_addr, hw_be}))
      fail($sformatf("hw_addr %h or hw_be %h unknown with hw_valid", hw_addr, hw_be));
    if (cpl_valid === 1'b1 && $isunknown({cpl_queue, cpl_count, cpl_data}))
      fail("completion fields unknown with cpl_valid");
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;

    // Outputs after power-up reset
    if (clk_checks_on) begin
      if (in_valid && in_ready === 1'b1)
        take_beat();
      if (desc_valid && desc_ready === 1'b1)
        take_descriptor();
      if (hw_valid === 1'b1 && hw_ready)
        take_write();
      check_completion();
    end
    track_core_reset();
    check_holds();
    check_unknowns();
    if (!hw_ready)
      last_hw_low_cycle = cycle;
    if (!cpl_ready)
      last_cpl_low_cycle = cycle;
    track_empty_slices();
    if (measure_on && measure_first >= 0) begin
      if (!in_valid && held_reason_queue >= 0)
        measure_idle++;
      else if (in_ready !== 1'b1)
        measure_refused++;
    end
    if (!rst_n && reset_edges == 8)
      clk_checks_on = 1;
  end

  // ===========================================================================
  // Monitor on pclk
  // ===========================================================================

  always @(posedge pclk) begin
    pclk_cycle = pclk_cycle + 1;
    if (!presetn) begin
      presetn_edges++;
      if (presetn_edges == 4)
        pclk_checks_on = 1;
      if (presetn_edges >= 4 && apb_ready !== 1'b0)
        fail($sformatf("apb_ready %b in pclk cycle %0d of the APB reset, expected 0", apb_ready, presetn_edges));
    end else begin
      presetn_edges = 0;
    end
    if (pclk_checks_on && $isunknown({apb_ready, apb_slverr}))
      fail($sformatf("APB control output unknown: apb_ready %b apb_slverr %b", apb_ready, apb_slverr));
  end

  // ===========================================================================
  // Ingress driver
  // ===========================================================================

  function automatic void build_beats(packet_request_t request);
    logic [63:0] side;
    for (int b = 0; b < request.beats; b++) begin
      side = request.junk ? random64() : 64'd0;
      side[26] = b == 0 && !request.stray;
      side[27] = b == request.beats - 1 && !request.no_end;
      if (b == 0 && !request.stray) begin
        side[9:0] = request.queue[9:0];
        side[25:10] = request.length[15:0];
      end
      if (side[27])
        side[33:28] = 6'(64 - request.end_bytes);
      drive_sides.push_back(side);
      drive_data.push_back(random_line());
    end
  endfunction

  // A start beat goes out only when its outcome cannot depend on a page change still in flight
  function automatic bit may_start(packet_request_t request);
    int decision;
    bit certain;
    if (request.stray)
      return 1;
    if (descriptor_presenting && !descriptor_taken && descriptor_presenting_queue == request.queue)
      decision = model.predict(request.queue, request.length, cycle + 1, certain, 1, descriptor_fifo[0].line);
    else
      decision = model.predict(request.queue, request.length, cycle + 1, certain);
    if (!certain)
      return 0;
    if ((request.hold_for_page || want_post[request.queue]) && decision_page_dependent(decision))
      return 0;
    return 1;
  endfunction

  function automatic packet_request_t proper_request(int queue, int length);
    packet_request_t request;
    request = '{default: 0};
    request.queue = queue;
    request.length = length;
    request.beats = length < 1 ? 1 : (length + 63) / 64;
    request.end_bytes = length < 1 ? 64 : length - 64 * (request.beats - 1);
    request.hold_for_page = 1;
    return request;
  endfunction

  function automatic int random_length();
    int pick;
    pick = random_below(100);
    if (pick < 12) begin
      case (random_below(8))
        0: return 1;
        1: return 63;
        2: return 64;
        3: return 65;
        4: return 127;
        5: return 128;
        6: return 129;
        default: return 1500;
      endcase
    end
    if (pick < 40)
      return random_between(1, 64);
    if (pick < 75)
      return random_between(65, 512);
    return random_between(513, random_length_limit);
  endfunction

  function automatic packet_request_t random_request();
    packet_request_t request;
    int queue;
    if (chance(random_repeat_percent))
      queue = last_random_queue;
    else
      queue = random_queues[random_below(random_queues.size())];
    request = proper_request(queue, random_length());
    request.hold_for_page = random_hold_for_page;
    if (chance(random_error_percent)) begin
      case (random_below(5))
        0: if (request.beats > 1) begin
             request.beats--;
             request.end_bytes = 64;
           end else begin
             request.end_bytes = request.end_bytes == 64 ? 1 : request.end_bytes + 1;
           end
        1: begin
             request.beats++;
             request.end_bytes = random_between(1, 64);
           end
        2: request.end_bytes = request.end_bytes == 1 ? 64 : request.end_bytes - 1;
        3: request.no_end = 1;
        default: request.length = 0;
      endcase
    end
    if (chance(random_stray_percent)) begin
      request = '{default: 0};
      request.stray = 1;
      request.beats = 1;
      request.end_bytes = random_between(1, 64);
      request.no_end = chance(50);
    end
    request.junk = chance(random_junk_percent);
    return request;
  endfunction

  function automatic void select_packet();
    packet_request_t request;
    held_reason_queue = -1;
    if (directed_packets.size() > 0) begin
      if (may_start(directed_packets[0]))
        build_beats(directed_packets.pop_front());
      else
        held_reason_queue = directed_packets[0].queue;
      return;
    end
    if (!random_traffic)
      return;
    if (traffic_pause || random_packets_left == 0) begin
      // Close a packet left open without an end beat, so configuration slots can pass
      if (model.open) begin
        request = proper_request(closer_queue, 1);
        request.hold_for_page = 0;
        build_beats(request);
      end
      return;
    end
    for (int attempt = 0; attempt < 4; attempt++) begin
      request = random_request();
      if (may_start(request)) begin
        if (!request.stray)
          last_random_queue = request.queue;
        build_beats(request);
        if (random_packets_left > 0)
          random_packets_left--;
        return;
      end
    end
  endfunction

  function automatic void drive_ingress();
    if (ingress_taken) begin
      ingress_taken = 0;
      presenting = 0;
      presenting_start_queue = -1;
      void'(drive_sides.pop_front());
      void'(drive_data.pop_front());
    end
    if (presenting)
      return;

    // An idle cycle comes before a packet is chosen, so a chosen start beat goes out at once
    if (chance(ingress_gap_percent)) begin
      in_valid = 1'b0;
      in_side = random64();
      in_data = '0;
      return;
    end

    // Offer a beat only when the registered in_ready will take it
    if (ingress_follow_ready && in_ready !== 1'b1) begin
      in_valid = 1'b0;
      in_side = random64();
      in_data = '0;
      return;
    end
    if (drive_sides.size() == 0)
      select_packet();
    if (drive_sides.size() > 0) begin
      in_valid = 1'b1;
      in_side = drive_sides[0];
      in_data = drive_data[0];
      presenting = 1;
      presenting_start_queue = drive_sides[0][26] ? int'(drive_sides[0][9:0]) : -1;
      presenting_length = int'(drive_sides[0][25:10]);
    end else begin
      in_valid = 1'b0;
      in_side = random64();
      in_data = '0;
    end
  endfunction

  // ===========================================================================
  // Descriptor driver and host
  // ===========================================================================

  // A post waits while it could still change a start beat of its queue
  function automatic bit may_post(int queue, logic [57:0] line);
    bit certain;
    if (presenting && presenting_start_queue == queue) begin
      void'(model.predict(queue, presenting_length, cycle + 1, certain, 1, line));
      if (!certain)
        return 0;
    end
    if (last_page_drop[queue] > max_seen_packet)
      return 0;
    return 1;
  endfunction

  function automatic void drive_descriptor();
    if (descriptor_taken) begin
      descriptor_taken = 0;
      descriptor_presenting = 0;
      descriptor_presenting_queue = -1;
      void'(descriptor_fifo.pop_front());
    end
    if (descriptor_presenting)
      return;
    if (descriptor_fifo.size() > 0 && may_post(descriptor_fifo[0].queue, descriptor_fifo[0].line) && !chance(descriptor_gap_percent)) begin
      desc_valid = 1'b1;
      desc_data = {random64(), random64()};
      desc_data[63:6] = descriptor_fifo[0].line;
      desc_data[73:64] = descriptor_fifo[0].queue[9:0];
      descriptor_presenting = 1;
      descriptor_presenting_queue = descriptor_fifo[0].queue;
    end else begin
      desc_valid = 1'b0;
    end
  endfunction

  function automatic void drive_host();
    foreach (auto_queues[i]) begin
      int queue;
      queue = auto_queues[i];
      if (host_posted[queue] + host_queued[queue] - host_retired[queue] < 2 && cycle >= host_due[queue]) begin
        want_post[queue] = 1;
        queue_page(queue);
      end
    end
  endfunction

  // ===========================================================================
  // Ready patterns
  // ===========================================================================

  function automatic logic next_ready(int mode, int percent, logic previous, inout int run);
    case (mode)
      READY_RANDOM:
        return chance(percent);
      READY_TOGGLE:
        return !previous;
      READY_BURSTS: begin
        if (run > 0) begin
          run--;
          return previous;
        end
        if (previous) begin
          run = random_between(4, burst_low_max);
          return 1'b0;
        end
        run = random_between(1, 60);
        return 1'b1;
      end
      READY_LOW:
        return 1'b0;
      default:
        return 1'b1;
    endcase
  endfunction

  always @(negedge clk) begin
    drive_ingress();
    drive_host();
    drive_descriptor();
    hw_ready = next_ready(hw_mode, hw_percent, hw_ready, hw_run);
    cpl_ready = next_ready(cpl_mode, cpl_percent, cpl_ready, cpl_run);
  end

  // ===========================================================================
  // Waiting helpers
  // ===========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic serve_wait_sent(int limit);
    int waited;
    waited = 0;
    while (directed_packets.size() > 0 || drive_sides.size() > 0 || presenting) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("packet for queue %0d still held at the ingress after %0d cycles (%0d waiting)",
                       held_reason_queue, limit, directed_packets.size()));
        directed_packets.delete();
      end
    end
  endtask

  task automatic serve_wait_settled();
    wait_cycles(2);
    while (descriptor_fifo.size() > 0 || model.pending_changes.size() > 0) begin
      @(posedge clk);
      model.settle(cycle);
    end
  endtask

  function automatic void report_outstanding();
    int shown;
    shown = 0;
    for (int q = 0; q < QUEUES; q++) begin
      if (model.expected_writes[q].size() > 0 && shown < 6) begin
        fail($sformatf("queue %0d: %0d host writes never seen, first to %h of packet %0d",
                       q, model.expected_writes[q].size(), model.expected_writes[q][0].address,
                       model.expected_writes[q][0].packet));
        shown++;
      end
      if (model.expected_completions[q].size() > 0 && shown < 6) begin
        fail($sformatf("queue %0d: %0d completions never seen, first count %0d data %h",
                       q, model.expected_completions[q].size(), model.expected_completions[q][0].count,
                       model.expected_completions[q][0].data));
        shown++;
      end
    end
  endfunction

  // Drain every expected output
  task automatic serve_drain(int limit);
    int waited;
    traffic_pause = 1;
    serve_wait_sent(20000);
    while (model.open && random_traffic)
      @(posedge clk);
    hw_mode = READY_ALWAYS;
    cpl_mode = READY_ALWAYS;
    waited = 0;
    forever begin
      while (model.outstanding_writes() > 0 || model.outstanding_completions() > 0) begin
        wait_cycles(8);
        waited += 8;
        if (waited >= limit)
          break;
      end
      if (waited >= limit) begin
        fail($sformatf("outputs still missing %0d cycles into the drain", limit));
        report_outstanding();
        for (int q = 0; q < QUEUES; q++) begin
          model.expected_writes[q].delete();
          model.expected_completions[q].delete();
        end
        break;
      end

      // Every packet has passed its page read by now, so held posts may go
      wait_cycles(64);
      max_seen_packet = model.packets.size() - 1;
      if (descriptor_fifo.size() == 0 && model.outstanding_writes() == 0 && model.outstanding_completions() == 0)
        break;
      while (descriptor_fifo.size() > 0 && waited < limit) begin
        wait_cycles(8);
        waited += 8;
      end
      if (descriptor_fifo.size() > 0) begin
        fail($sformatf("descriptor for queue %0d still not taken %0d cycles into the drain",
                       descriptor_fifo[0].queue, limit));
        break;
      end
    end
  endtask

  // One process runs the long waits, so each call site stays small
  localparam int WAIT_SENT    = 0;
  localparam int WAIT_SETTLED = 1;
  localparam int WAIT_DRAIN   = 2;

  int           wait_kind;
  int           wait_limit;
  int           wait_issued = 0;
  int           wait_completed = 0;

  task automatic request_wait(int kind, int limit);
    int ticket;
    wait (wait_issued == wait_completed);
    wait_kind = kind;
    wait_limit = limit;
    ticket = wait_issued;
    wait_issued++;
    wait (wait_completed > ticket);
  endtask

  task automatic wait_sent(int limit = 20000);
    request_wait(WAIT_SENT, limit);
  endtask

  task automatic wait_settled();
    request_wait(WAIT_SETTLED, 0);
  endtask

  task automatic drain(int limit = 20000);
    request_wait(WAIT_DRAIN, limit);
  endtask

  initial begin
    forever begin
      wait (wait_issued > wait_completed);
      case (wait_kind)
        WAIT_SENT:    serve_wait_sent(wait_limit);
        WAIT_SETTLED: serve_wait_settled();
        default:      serve_drain(wait_limit);
      endcase
      wait_completed++;
    end
  end

  // ===========================================================================
  // APB master
  // ===========================================================================

  localparam int CHECK_EXACT   = 0;
  localparam int CHECK_CURSOR  = 1;
  localparam int CHECK_COUNTER = 2;
  localparam int CHECK_NONE    = 3;

  logic [31:0]  last_rdata;
  bit           last_slverr;
  bit           last_aborted;
  int           last_access_pclk_cycles;

  function automatic int counter_value(int kind, int index);
    if (kind == REGISTER_INGRESS_DROPS)
      return int'(model.ingress_drops);
    return int'(model.counters[index >> 3][index & 7]);
  endfunction

  task automatic serve_access(input logic [15:0] address, input bit write, input logic [31:0] wdata,
                              input int check);
    bit          expected_error;
    logic [31:0] expected_data;
    int          slice;
    int          epoch;
    int          threshold;
    int          completion_threshold;
    int          open_id;
    int          writes_waiting_from;
    int          completions_waiting_from;
    bit          open_closed;
    int          open_last_write;
    int          kind;
    int          index;
    longint      setup_cycle;
    longint      setup_pclk;
    int          lower;
    int          waited;
    logic [31:0] rdata;
    bit          slverr;
    bit          aborted;
    string       what;

    while (!presetn)
      @(posedge pclk);
    aborted = 0;
    rdata = '0;
    slverr = 0;
    what = $sformatf("APB %s %h%s", write ? "write" : "read", address, write ? $sformatf(" data %h", wdata) : "");

    // Setup phase
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? wdata : 32'(random64());
    @(posedge pclk);
    #0.001;
    decode_register(address, kind, index);
    if (!presetn) begin
      aborted = 1;

      // A setup phase in the APB reset may still send its slot
      if (kind >= REGISTER_COUNTER && slot_pending_from < 0)
        slot_pending_from = cycle;
    end else begin
      model.expect_access(address, write, wdata, core_ready, expected_error, expected_data, slice);
      epoch = reset_epoch;
      setup_cycle = cycle;
      last_setup_cycle = cycle;
      if (slice >= 0 && slot_pending_from < 0)
        slot_pending_from = cycle;
      setup_pclk = pclk_cycle;
      lower = counter_value(kind, index);
      threshold = slice >= 0 ? model.slice_generated[slice] : 0;
      open_id = (slice >= 0 && model.open && (model.open_queue >> 8) == slice) ? model.open_id : -1;
      if (!expected_error)
        model.apply_access(address, write, wdata, cycle);

      // A FLUSH counts its own completion, made at the setup phase
      completion_threshold = slice >= 0 ? model.slice_completions[slice] : 0;
      apb_core_busy = kind >= REGISTER_INGRESS_DROPS;
    end

    // Access phase
    if (!aborted) begin
      @(negedge pclk);
      apb_enable = 1'b1;
      waited = 0;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          aborted = 1;
          break;
        end
        if (apb_ready === 1'b1) begin
          rdata = apb_rdata;
          slverr = apb_slverr;
          break;
        end
        waited++;
        if (waited == apb_timeout) begin
          fail($sformatf("%s: no apb_ready after %0d pclk cycles", what, apb_timeout));
          aborted = 1;
          break;
        end
      end
      #0.001;

      // Slice outputs still waiting when the answer was taken
      last_answer_cycle = cycle;

      // Slot window from the setup phase to the answer. One left open by an
      // APB reset closes here, since this access waited for its response.
      if (!aborted && slice >= 0 && slot_pending_from >= 0) begin
        slot_from.push_back(slot_pending_from);
        slot_until.push_back(cycle);
        slot_pending_from = -1;
      end
      writes_waiting_from = slice >= 0 ? model.slice_first_unseen(slice) : 0;
      completions_waiting_from = slice >= 0 ? model.slice_first_unseen_completion(slice) : 0;
      open_closed = open_id >= 0 ? model.packets[open_id].closed : 1'b1;
      open_last_write = open_id >= 0 ? model.packets[open_id].last_slice_sequence : -1;
    end
    last_access_pclk_cycles = int'(pclk_cycle - setup_pclk);
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_core_busy = 0;
    last_rdata = rdata;
    last_slverr = slverr;
    last_aborted = aborted;
    if (aborted)
      return;

    // Access across a core reset
    if (reset_epoch != epoch) begin
      if (slverr && !write && rdata !== 32'd0)
        fail($sformatf("%s ended in slverr across a core reset with rdata %h, expected 0", what, rdata));
      if (!slverr && check == CHECK_EXACT && !write && rdata !== expected_data)
        fail($sformatf("%s across a core reset: rdata %h, expected %h or slverr", what, rdata, expected_data));
      return;
    end

    if (check != CHECK_NONE && slverr !== expected_error)
      fail($sformatf("%s: slverr %b, expected %b", what, slverr, expected_error));
    if (check != CHECK_NONE && slverr && !write && rdata !== 32'd0)
      fail($sformatf("%s: slverr with rdata %h, expected 0", what, rdata));
    if (!slverr && !expected_error && !write) begin
      case (check)
        CHECK_EXACT:
          if (rdata !== expected_data)
            fail($sformatf("%s: rdata %h, expected %h", what, rdata, expected_data));
        CHECK_CURSOR:
          if (!model.cursor_plausible(index, rdata, setup_cycle))
            fail($sformatf("%s: cursor %h was never held by queue %0d during the access (now %h)",
                           what, rdata, index, model.cursor_table[index]));
        CHECK_COUNTER:
          if (int'(rdata) < lower || int'(rdata) > counter_value(kind, index))
            fail($sformatf("%s: counter %0d outside %0d to %0d", what, rdata, lower, counter_value(kind, index)));
        default: ;
      endcase
    end

    // Answer after earlier writes and completions of the slice. A refused
    // INIT passes the slice as a context read, so it waits like the others.
    if (slice >= 0 && slverr === expected_error) begin
      if (open_id >= 0) begin
        if (!open_closed)
          fail($sformatf("%s answered while packet %0d, open at its setup, is still open", what, open_id));
        else if (open_last_write + 1 > threshold)
          threshold = open_last_write + 1;
      end
      if (writes_waiting_from < threshold)
        fail($sformatf("%s answered in cycle %0d before %0d earlier host writes of slice %0d had left",
                       what, last_answer_cycle, threshold - writes_waiting_from, slice));
      if (completions_waiting_from < completion_threshold)
        fail($sformatf("%s answered in cycle %0d before %0d earlier completions of slice %0d had left (completions %0d to %0d)",
                       what, last_answer_cycle, completion_threshold - completions_waiting_from, slice,
                       completions_waiting_from, completion_threshold - 1));
    end
  endtask

  // One process runs every access, in the order they were asked for
  typedef struct {
    logic [15:0] address;
    bit          write;
    logic [31:0] wdata;
    int          check;
  } apb_request_t;

  apb_request_t apb_requests [$];
  int           apb_issued = 0;
  int           apb_completed = 0;

  task automatic register_access(input logic [15:0] address, input bit write, input logic [31:0] wdata,
                                 input int check);
    apb_request_t request;
    int           ticket;
    request.address = address;
    request.write = write;
    request.wdata = wdata;
    request.check = check;
    ticket = apb_issued;
    apb_issued++;
    apb_requests.push_back(request);
    wait (apb_completed > ticket);
  endtask

  initial begin
    apb_request_t request;
    forever begin
      wait (apb_requests.size() > 0);
      request = apb_requests.pop_front();
      serve_access(request.address, request.write, request.wdata, request.check);
      apb_completed++;
    end
  end

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    register_access(address, 1, data, CHECK_EXACT);
  endtask

  task automatic read_register(logic [15:0] address);
    register_access(address, 0, 32'd0, CHECK_EXACT);
  endtask

  function automatic logic [15:0] context_address(int queue);
    return 16'h1000 + 16'(4 * queue);
  endfunction

  function automatic logic [15:0] cursor_address(int queue);
    return 16'h2000 + 16'(4 * queue);
  endfunction

  function automatic logic [15:0] command_address(int queue);
    return 16'h3000 + 16'(4 * queue);
  endfunction

  function automatic logic [15:0] counter_address(int slice, int counter);
    return 16'h0100 + 16'(32 * slice + 4 * counter);
  endfunction

  task automatic wait_core_ready(int limit_pclk = 400);
    int polls;
    polls = 0;
    forever begin
      register_access(16'h0004, 0, 32'd0, CHECK_NONE);
      if (!last_aborted && !last_slverr && last_rdata[0])
        break;
      polls++;
      if (polls == limit_pclk) begin
        fail("STATUS never showed the core ready");
        break;
      end
    end
    core_ready = 1;
  endtask

  // ===========================================================================
  // Queue helpers
  // ===========================================================================

  task automatic configure(int queue, int log2_stride, int per_page, int headroom, bit enable);
    queue_used[queue] = 1;
    write_register(context_address(queue), make_context(log2_stride, per_page, headroom, enable));
  endtask

  task automatic initialize(int queue);
    write_register(command_address(queue), 32'd1);
    if (!last_slverr)
      host_forget(queue);
  endtask

  task automatic flush(int queue);
    write_register(command_address(queue), 32'd2);
  endtask

  task automatic check_cursor(int queue);
    read_register(cursor_address(queue));
  endtask

  // Enabled queue, automatic host
  task automatic open_queue(int queue, int log2_stride, int per_page, int headroom, int lazy_limit = 0);
    configure(queue, log2_stride, per_page, headroom, 1);
    host_automatic(queue, lazy_limit);
  endtask

  task automatic post_pages(int queue, int count);
    repeat (count)
      queue_page(queue);
  endtask

  function automatic void send(int queue, int length, bit hold_for_page = 1);
    packet_request_t request;
    request = proper_request(queue, length);
    request.hold_for_page = hold_for_page;
    directed_packets.push_back(request);
  endfunction

  function automatic void send_shaped(int queue, int length, int beats, int end_bytes, bit no_end, bit hold_for_page);
    packet_request_t request;
    request = proper_request(queue, length);
    request.beats = beats;
    request.end_bytes = end_bytes;
    request.no_end = no_end;
    request.hold_for_page = hold_for_page;
    directed_packets.push_back(request);
  endfunction

  function automatic void send_stray(bit end_flag);
    packet_request_t request;
    request = '{default: 0};
    request.stray = 1;
    request.beats = 1;
    request.end_bytes = 17;
    request.no_end = !end_flag;
    directed_packets.push_back(request);
  endfunction

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    if (test_name == "reset") begin
      // Both resets at minimum length
      #(100.0);
      presetn = 1'b1;
      rst_n = 1'b1;
    end else begin
      #(150.0 + 3.7 * (seed % 5));
      presetn = 1'b1;
      #(20.3);
      rst_n = 1'b1;
    end
    wait_cycles(320);
    wait_core_ready();
    hw_mode = READY_ALWAYS;
    cpl_mode = READY_ALWAYS;
  endtask

  task automatic pulse_core_reset(real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(real length_ns);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  // Release just after a pclk edge, so the next access starts in the first cycle out of reset
  task automatic pulse_core_reset_aligned();
    rst_n = 1'b0;
    #(100.0);
    @(posedge pclk);
    #0.5;
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset_aligned();
    presetn = 1'b0;
    #(100.0);
    @(posedge pclk);
    #0.5;
    presetn = 1'b1;
  endtask

  // Wait out the sweep
  task automatic recover_core();
    wait (!sweeping);
    wait_core_ready();
    clear_queues_state();
  endtask

  function automatic void clear_queues_state();
    for (int q = 0; q < QUEUES; q++)
      host_auto[q] = 0;
    auto_queues.delete();
  endfunction

  // ===========================================================================
  // Latency probe
  // ===========================================================================

  // Isolated packets on a quiet block
  task automatic latency_probe(int queue);
    int first_id;
    open_queue(queue, 6, 64, 0);
    wait_settled();
    wait_cycles(40);
    first_id = model.packets.size();
    for (int i = 0; i < 6; i++) begin
      send(queue, i == 0 ? 64 : 64 * i + 7);
      wait_sent();
      wait_cycles(40);
    end
    drain();
    for (int id = first_id; id < model.packets.size(); id++)
      if (model.packets[id].first_write_cycle > 0
          && int'(model.packets[id].first_write_cycle - model.packets[id].start_cycle) < nominal_latency)
        nominal_latency = int'(model.packets[id].first_write_cycle - model.packets[id].start_cycle);
    note($sformatf("isolated packets reach the host port in %0d cycles", nominal_latency));
  endtask

  // ===========================================================================
  // Run end
  // ===========================================================================

  task automatic final_checks();
    random_traffic = 0;
    drain();
    if (core_ready) begin
      for (int s = 0; s < 4; s++)
        for (int c = 0; c < 5; c++)
          read_register(counter_address(s, c));
      read_register(16'h0008);
    end
    wait_cycles(200);
    if (model.outstanding_writes() > 0 || model.outstanding_completions() > 0)
      report_outstanding();
  endtask

  task automatic finish_run();
    int totals [5];
    final_checks();
    if (latency_packets == 0)
      fail("no packet ran without contention, so first_write_latency has no value");
    if (worst_latency > LATENCY_BOUND)
      fail($sformatf("first write latency of %0d cycles without contention, bound %0d", worst_latency, LATENCY_BOUND));
    $display("FIGURE first_write_latency %0d", worst_latency < 0 ? 0 : worst_latency);
    note($sformatf("left out of the latency figure: %0d near a reset or abort, %0d ready low, %0d refill, %0d configuration slot, %0d tail line, %0d other slice's write",
                   left_out[0], left_out[1], left_out[2], left_out[3], left_out[4], left_out[5]));
    for (int c = 0; c < 5; c++) begin
      int total;
      total = 0;
      for (int s = 0; s < 4; s++)
        total += int'(model.counters[s][c]);
      totals[c] = total;
    end
    note($sformatf("since the last core reset: %0d placed, %0d disabled, %0d without page, %0d too large, %0d length errors, %0d ingress drops",
                   totals[0], totals[1], totals[2], totals[3], totals[4], model.ingress_drops));
    $display("NOTE  [%s] %0d packets, %0d uncontended, %0d errors", test_name, model.packets.size(), latency_packets,
             error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ===========================================================================
  // Directed cases
  // ===========================================================================

  task automatic test_directed();
    int queue;
    int stride;

    // Every stride size
    for (int log2_stride = 6; log2_stride <= 13; log2_stride++) begin
      queue = ((log2_stride - 6) * 131 + 7) % QUEUES;
      stride = 1 << log2_stride;
      open_queue(queue, log2_stride, 4, log2_stride % 3 == 0 ? 5 : 0);
      wait_settled();
      send(queue, 1);
      send(queue, stride);
      send(queue, stride + 1);
      send(queue, 2 * stride - 5);
      send(queue, 100);
      send(queue, 3 * stride);
      wait_sent();
    end
    drain();
    for (int log2_stride = 6; log2_stride <= 13; log2_stride++)
      check_cursor(((log2_stride - 6) * 131 + 7) % QUEUES);

    // Long packets, full 1024-stride page
    queue = 141;
    open_queue(queue, 13, 16, 7);
    wait_settled();
    send(queue, 40000);
    send(queue, 65535);
    send(queue, 32768);
    queue = 398;
    open_queue(queue, 6, 1024, 0);
    wait_settled();
    repeat (15)
      send(queue, 4096);
    repeat (63)
      send(queue, 64);
    send(queue, 64);
    send(queue, 65);
    send(queue, 1);
    wait_sent();
    drain();
    check_cursor(141);
    check_cursor(398);

    // Headroom 0, 1, 2 and 63
    for (int i = 0; i < 4; i++) begin
      int headroom;
      headroom = i == 3 ? 63 : i;
      queue = 260 + 4 * i + i;
      open_queue(queue, i < 2 ? 6 : 7, 64, headroom);
      wait_settled();
      send(queue, 1);
      send(queue, 63);
      send(queue, 64);
      send(queue, 65);
      send(queue, 127);
      send(queue, 128);
      send(queue, 129);
      send(queue, 1500);
      wait_sent();
    end
    drain();

    // Overflow, filler, missing next page
    queue = 530;
    configure(queue, 8, 8, 0, 1);
    post_pages(queue, 2);
    wait_settled();
    send(queue, 700);
    send(queue, 700);
    send(queue, 700);
    send(queue, 256 * 5);
    send(queue, 1, 0);
    send(queue, 300, 0);
    drain();
    check_cursor(queue);
    post_pages(queue, 1);
    wait_settled();
    send(queue, 1);
    send(queue, 9);
    drain();
    check_cursor(queue);

    // No current page
    queue = 777;
    configure(queue, 6, 8, 0, 1);
    send(queue, 10, 0);
    send(queue, 200, 0);
    drain();
    post_pages(queue, 2);
    wait_settled();
    send(queue, 64);
    send(queue, 65);
    drain();
    post_pages(queue, 1);
    wait_settled();
    send(queue, 30, 0);
    send(queue, 31, 0);
    drain();
    check_cursor(queue);
    configure(queue, 6, 8, 0, 0);
    initialize(queue);
    check_cursor(queue);
    configure(queue, 6, 8, 0, 1);
    post_pages(queue, 1);
    wait_settled();
    send(queue, 100);
    drain();
    check_cursor(queue);

    // Too large and disabled
    queue = 1000;
    configure(queue, 6, 2, 0, 1);
    post_pages(queue, 2);
    wait_settled();
    send(queue, 129, 0);
    send(queue, 65535, 0);
    send(queue, 128);
    send(queue, 1);
    configure(queue + 1, 6, 2, 0, 0);
    send(queue + 1, 64, 0);
    send(queue + 2, 64, 0);
    send_shaped(queue + 1, 100, 1, 64, 0, 0);
    drain();

    // Length errors of each kind
    queue = 300;
    open_queue(queue, 6, 64, 3);
    wait_settled();
    send_shaped(queue, 200, 3, 64, 0, 1);
    send_shaped(queue, 100, 3, 64, 0, 1);
    send_shaped(queue, 100, 2, 40, 0, 1);
    send_shaped(queue, 100, 2, 30, 0, 1);
    send_shaped(queue, 0, 1, 10, 0, 1);
    send(queue, 64);
    send_shaped(queue, 300, 2, 64, 1, 1);
    send(queue, 65);
    send_shaped(queue, 130, 1, 64, 1, 1);
    send(queue + 512, 20, 0);
    send_stray(1);
    send_stray(0);
    send(queue, 64);
    send_shaped(queue, 64, 1, 64, 1, 1);
    send_stray(1);
    send_shaped(queue, 128, 2, 64, 1, 1);
    send(queue, 10);
    send_shaped(queue, 64, 1, 64, 1, 1);
    send(queue + 1, 10, 0);
    wait_sent();
    drain();
    check_cursor(queue);

    // One and two strides a page
    queue = 900;
    open_queue(queue, 11, 1, 0);
    wait_settled();
    repeat (8)
      send(queue, 1500);
    queue = 901;
    open_queue(queue, 11, 2, 0);
    wait_settled();
    repeat (8)
      send(queue, 1500);
    wait_sent();
    drain();
    check_cursor(900);
    check_cursor(901);

    directed_registers();
    directed_commands();
    for (int kind = 0; kind < 3; kind++)
      slot_behind_held_packets(kind);
  endtask

  // Register map and refusals
  task automatic directed_registers();
    int queue;
    queue = 44;
    read_register(16'h0000);
    read_register(16'h0002);
    read_register(16'h0004);
    read_register(16'h0008);
    write_register(16'h0000, 32'h1234);
    write_register(16'h0004, 32'h1);
    write_register(16'h0008, 32'h1);
    read_register(16'h000C);
    read_register(16'h00FC);
    for (int s = 0; s < 4; s++)
      for (int c = 0; c < 8; c++)
        read_register(counter_address(s, c));
    write_register(counter_address(1, 0), 32'd5);
    read_register(16'h0180);
    read_register(16'h0FFC);
    read_register(16'h4000);
    read_register(16'hFFFC);
    write_register(16'h8000, 32'd1);

    // Refused context writes
    configure(queue, 7, 16, 9, 0);
    write_register(context_address(queue), make_context(5, 16, 0, 0));
    write_register(context_address(queue), make_context(14, 16, 0, 0));
    write_register(context_address(queue), make_context(7, 0, 0, 0));
    write_register(context_address(queue), make_context(7, 1025, 0, 0));
    write_register(context_address(queue), make_context(7, 16, 0, 0) | 32'h0020_0000);
    write_register(context_address(queue), make_context(7, 16, 0, 0) | 32'h4000_0000);
    read_register(context_address(queue));
    read_register(context_address(queue) | 16'h0003);
    write_register(context_address(queue), make_context(13, 1024, 63, 0));
    read_register(context_address(queue));
    write_register(context_address(queue), make_context(6, 1, 0, 0));
    read_register(context_address(1023));
    read_register(cursor_address(queue));
    write_register(cursor_address(queue), 32'd0);
    read_register(command_address(queue));
    write_register(command_address(queue), 32'd0);
    write_register(command_address(queue), 32'd3);
    write_register(command_address(queue), 32'h8000_0001);
  endtask

  // FLUSH and INIT
  task automatic directed_commands();
    int queue;
    queue = 650;
    open_queue(queue, 6, 16, 0);
    wait_settled();
    send(queue, 10);
    send(queue, 11);
    drain();
    flush(queue);
    drain();
    flush(queue);
    send(queue, 12);
    drain();
    check_cursor(queue);

    // INIT refused, then INIT
    initialize(queue);
    host_manual(queue);
    wait_settled();
    configure(queue, 6, 16, 0, 0);
    initialize(queue);
    check_cursor(queue);
    configure(queue, 6, 16, 0, 1);
    send(queue, 50, 0);
    drain();
    post_pages(queue, 2);
    wait_settled();
    send(queue, 50);
    send(queue, 51);
    send(queue, 52);
    send(queue, 53);
    drain();
    check_cursor(queue);
  endtask

  function automatic logic [63:0] line_enables(int first, int count);
    logic [63:0] value;
    value = '0;
    for (int i = first; i < first + count && i < 64; i++)
      value[i] = 1'b1;
    return value;
  endfunction

  // Configuration slot behind packets held at the ingress. hw_ready stays low
  // until the slice freezes and in_ready stays low, so the last packets taken,
  // one of the accessed queue among them, wait in the ingress register and its
  // skid when the access reaches the core. Kind 0 reads the cursor, kind 1
  // writes a new headroom and kind 2 flushes the open batch.
  task automatic slot_behind_held_packets(int kind);
    int          plain;
    int          accessed;
    int          lengths [7];
    int          first_id;
    int          held;
    int          low;
    int          waited;
    int          batch [$];
    int          next_id;
    logic [31:0] new_context;
    logic [63:0] expected;
    note($sformatf("case slot_behind_held_packets, kind %0d", kind));
    plain = 546 + 4 * kind;
    accessed = 556 + 4 * kind;
    lengths = '{2, 41, 60, 61, 26, 60, 22};
    new_context = make_context(6, 1024, 9, 1);
    configure(plain, 6, 1024, 0, 1);
    configure(accessed, 6, 1024, 6, 1);
    post_pages(plain, 2);
    post_pages(accessed, 2);
    wait_settled();
    wait_cycles(20);

    // Back to back until the slice freezes
    hw_mode = READY_LOW;
    wait_cycles(4);
    ingress_follow_ready = 1;
    first_id = model.packets.size();
    for (int i = 0; i < 12; i++) begin
      send(plain, 64);
      send(accessed, lengths[i % 7]);
    end
    low = 0;
    waited = 0;
    while (low < 16 && waited < 400) begin
      @(posedge clk);
      waited++;
      low = in_ready === 1'b1 ? 0 : low + 1;
    end
    if (waited == 400)
      fail("in_ready never stayed low with hw_ready low");

    // Packets of the accessed queue behind the setup phase would meet the slot in free order
    if (kind != 0)
      directed_packets.delete();
    held = model.packets.size();
    note($sformatf("%0d packets taken before in_ready stayed low, the last in cycle %0d", held - first_id,
                   last_start_cycle));
    if (held - first_id < 2 || (model.packets[held - 1].queue != accessed && model.packets[held - 2].queue != accessed))
      fail($sformatf("no packet of queue %0d among the last two taken before the slice froze", accessed));

    fork
      case (kind)
        0: register_access(cursor_address(accessed), 0, 32'd0, CHECK_CURSOR);
        1: write_register(context_address(accessed), new_context);
        default: flush(accessed);
      endcase
      begin
        wait (apb_core_busy);
        wait_cycles(300);
        hw_mode = READY_ALWAYS;
      end
    join
    note($sformatf("setup phase in cycle %0d, answer in cycle %0d", last_setup_cycle, last_answer_cycle));

    case (kind)
      0: note($sformatf("cursor of queue %0d read %h", accessed, last_rdata));
      1: begin
           wait_sent();
           drain();
           for (int id = first_id; id < held; id++) begin
             if (model.packets[id].queue != accessed)
               continue;
             expected = line_enables(6, model.packets[id].length);
             if (!first_line_enables.exists(id))
               fail($sformatf("packet %0d of queue %0d never wrote its first line", id, accessed));
             else if (first_line_enables[id] !== expected)
               fail($sformatf("packet %0d of queue %0d, taken in cycle %0d before the setup phase in cycle %0d: first line hw_be %h, expected %h from the old headroom",
                              id, accessed, model.packets[id].start_cycle, last_setup_cycle, first_line_enables[id], expected));
           end

           // New headroom after the answer
           next_id = model.packets.size();
           send(accessed, 41);
           wait_sent();
           drain();
           expected = line_enables(9, 41);
           if (!first_line_enables.exists(next_id) || first_line_enables[next_id] !== expected)
             fail($sformatf("packet %0d of queue %0d, taken after the answer: first line hw_be %h, expected %h from the new headroom",
                            next_id, accessed, first_line_enables.exists(next_id) ? first_line_enables[next_id] : 64'bx,
                            expected));
         end
      default: begin
           // The FLUSH answer comes after its completion has left cpl_*
           batch.delete();
           for (int id = first_id; id < held; id++)
             if (model.packets[id].queue == accessed) begin
               batch.push_back(id);
               if (batch.size() == 4)
                 batch.delete();
             end
           if (batch.size() == 0)
             fail($sformatf("no record of queue %0d waited at the FLUSH", accessed));
           else if (last_completion_count[accessed] != batch.size())
             fail($sformatf("FLUSH of queue %0d: completion with %0d records (data %h), expected the %0d records of packets taken before the setup phase",
                            accessed, last_completion_count[accessed], last_completion_data[accessed], batch.size()));
           else
             foreach (batch[r])
               if (last_completion_data[accessed][32*r + 16 +: 16] != 16'(model.packets[batch[r]].length))
                 fail($sformatf("FLUSH of queue %0d: record %0d has length %0d, expected %0d of packet %0d",
                                accessed, r, last_completion_data[accessed][32*r + 16 +: 16],
                                model.packets[batch[r]].length, batch[r]));
         end
    endcase
    wait_sent();
    ingress_follow_ready = 0;
    drain();
  endtask

  // ===========================================================================
  // Random traffic
  // ===========================================================================

  function automatic int random_per_page();
    case (random_below(9))
      0: return 1;
      1: return 2;
      2: return 3;
      3: return 4;
      4: return 8;
      5: return 16;
      6: return 64;
      7: return 100;
      default: return 1024;
    endcase
  endfunction

  function automatic int random_headroom();
    case (random_below(6))
      0: return 0;
      1: return 0;
      2: return 1;
      3: return 2;
      4: return 63;
      default: return random_below(64);
    endcase
  endfunction

  // Unused queues of every slice
  task automatic random_setup(int count, int lazy_percent);
    random_queues.delete();
    while (random_queues.size() < count) begin
      int queue;
      queue = random_below(4) * 256 + 160 + random_below(40);
      if (!queue_used[queue]) begin
        queue_used[queue] = 1;
        random_queues.push_back(queue);
      end
    end
    last_random_queue = random_queues[0];
    foreach (random_queues[i]) begin
      int queue;
      queue = random_queues[i];
      if (i == 0)
        configure(queue, random_between(6, 13), random_per_page(), random_headroom(), 0);
      else
        open_queue(queue, random_between(6, 9), random_per_page(), random_headroom(),
                   chance(lazy_percent) ? random_between(50, 600) : 0);
    end
  endtask

  // Order-free APB alongside traffic
  task automatic background_registers(int count);
    repeat (count) begin
      int queue;
      queue = random_queues[random_below(random_queues.size())];
      case (random_below(8))
        0: read_register(16'h0000);
        1: read_register(16'h0004);
        2: read_register(context_address(queue));
        3: register_access(cursor_address(queue), 0, 32'd0, CHECK_CURSOR);
        4: register_access(counter_address(random_below(4), random_below(5)), 0, 32'd0, CHECK_COUNTER);
        5: write_register(context_address(queue), model.context_table[queue]);
        6: register_access(16'h0008, 0, 32'd0, CHECK_COUNTER);
        default: read_register(16'h0010);
      endcase
    end
  endtask

  // Changes on a quiet block
  task automatic random_reconfigure();
    drain();
    foreach (random_queues[i])
      check_cursor(random_queues[i]);
    for (int s = 0; s < 4; s++)
      for (int c = 0; c < 5; c++)
        read_register(counter_address(s, c));
    read_register(16'h0008);
    repeat (3) begin
      int queue;
      queue = random_queues[random_below(random_queues.size())];
      case (random_below(4))
        0: flush(queue);
        1: begin
             logic [31:0] value;
             value = model.context_table[queue];
             value[20:15] = 6'(random_headroom());
             write_register(context_address(queue), value);
           end
        2: begin
             // New geometry needs fresh pages, so the queue is initialized
             host_manual(queue);
             drain();
             configure(queue, context_log2_stride(model.context_table[queue]) < 6 ? 6
                       : context_log2_stride(model.context_table[queue]),
                       context_strides_per_page(model.context_table[queue]) < 1 ? 1
                       : context_strides_per_page(model.context_table[queue]), 0, 0);
             initialize(queue);
             open_queue(queue, random_between(6, 10), random_per_page(), random_headroom(),
                        chance(30) ? random_between(50, 600) : 0);
           end
        default: begin
             logic [31:0] value;
             value = model.context_table[queue];
             value[31] = !value[31];
             if (context_legal(value))
               write_register(context_address(queue), value);
           end
      endcase
    end
    traffic_pause = 0;
  endtask

  task automatic random_phase(int packets, int apb_count);
    bit registers_done;
    random_packets_left = packets;
    traffic_pause = 0;
    random_traffic = 1;
    registers_done = 0;
    fork
      begin
        background_registers(apb_count);
        registers_done = 1;
      end
    join_none
    while (random_packets_left != 0 || !registers_done)
      @(posedge clk);
  endtask

  task automatic test_random();
    region_base = seed % 2 == 0 ? 64'hFFFF_FE00_0000_0000 : 64'h0000_0000_FF00_0000;
    random_setup(14, 25);
    wait_settled();
    random_error_percent = 6;
    random_stray_percent = 2;
    random_junk_percent = 20;
    ingress_gap_percent = 10;
    descriptor_gap_percent = 20;
    for (int phase = 0; phase < 6; phase++) begin
      hw_mode = phase % 3 == 2 ? READY_BURSTS : READY_RANDOM;
      hw_percent = 70 + 10 * (phase % 3);
      cpl_mode = phase % 2 == 0 ? READY_RANDOM : READY_BURSTS;
      cpl_percent = 60;
      burst_low_max = 40;
      random_phase(500, 12);
      random_reconfigure();
    end
  endtask

  // ===========================================================================
  // Stalls
  // ===========================================================================

  task automatic test_stalls();
    random_setup(10, 0);
    wait_settled();
    random_error_percent = 2;
    random_length_limit = 1024;

    // hw_ready toggling
    hw_mode = READY_TOGGLE;
    cpl_mode = READY_RANDOM;
    cpl_percent = 50;
    random_phase(400, 6);

    // Long low runs
    hw_mode = READY_BURSTS;
    cpl_mode = READY_BURSTS;
    burst_low_max = 300;
    random_phase(400, 6);

    // Toggling against low runs
    hw_mode = READY_TOGGLE;
    cpl_mode = READY_BURSTS;
    random_phase(300, 4);

    // hw_ready mostly low
    hw_mode = READY_RANDOM;
    hw_percent = 20;
    cpl_mode = READY_TOGGLE;
    random_phase(300, 4);
    drain();
  endtask

  // ===========================================================================
  // Sustained workload
  // ===========================================================================

  function automatic int permille();
    if (measure_last < measure_first || measure_first < 0)
      return 0;
    return int'((64'd1000 * 64'(measure_beats)) / 64'(measure_last - measure_first + 1));
  endfunction

  task automatic start_measure();
    measure_first = -1;
    measure_last = -1;
    measure_beats = 0;
    measure_idle = 0;
    measure_refused = 0;
    measure_on = 1;
  endtask

  function automatic void report_measure(string figure);
    note($sformatf("%s: %0d beats from cycle %0d to %0d, %0d cycles with a packet held back by the bench, %0d refused by in_ready",
                   figure, measure_beats, measure_first, measure_last, measure_idle, measure_refused));
  endfunction

  task automatic check_no_drop(int slice, int dropped_before);
    int dropped;
    dropped = int'(model.counters[slice][COUNT_DROP_DISABLED] + model.counters[slice][COUNT_DROP_NO_PAGE]
                   + model.counters[slice][COUNT_DROP_TOO_LARGE]);
    if (dropped != dropped_before)
      fail($sformatf("workload dropped %0d packets in slice %0d", dropped - dropped_before, slice));
  endtask

  function automatic int slice_drops(int slice);
    return int'(model.counters[slice][COUNT_DROP_DISABLED] + model.counters[slice][COUNT_DROP_NO_PAGE]
                + model.counters[slice][COUNT_DROP_TOO_LARGE]);
  endfunction

  // 64-byte packets sent to the queues of one slice in turn, 32 a queue.
  // Every fourth round the queues write their fourth records in consecutive
  // cycles, so the slice makes one completion per cycle.
  task automatic in_turn_phase(int first_queue, int count, string name, output int figure);
    int drops_at_start;
    for (int i = 0; i < count; i++) begin
      configure(first_queue + i, 6, 1024, 0, 1);
      post_pages(first_queue + i, 2);
    end
    wait_settled();
    drops_at_start = slice_drops(first_queue >> 8);
    start_measure();
    for (int round = 0; round < 32; round++)
      for (int i = 0; i < count; i++)
        send(first_queue + i, 64);
    wait_sent();
    measure_on = 0;
    figure = permille();
    drain();
    check_no_drop(first_queue >> 8, drops_at_start);
    report_measure(name);
    $display("FIGURE %s %0d", name, figure);
  endtask

  task automatic test_workload();
    int queue;
    int drops_at_start;
    int figure;
    int many_queues;

    // One queue, headroom 0
    queue = 70;
    open_queue(queue, 6, 64, 0);
    wait_settled();
    drops_at_start = slice_drops(0);
    start_measure();
    repeat (6 * 64)
      send(queue, 64);
    wait_sent();
    measure_on = 0;
    figure = permille();
    drain();
    check_no_drop(0, drops_at_start);
    report_measure("ingress_permille");
    $display("FIGURE ingress_permille %0d", figure);
    if (figure < 1000)
      fail($sformatf("one queue at headroom 0 ran at %0d per mille, goal 1000", figure));

    // One queue, headroom 2
    queue = 330;
    open_queue(queue, 6, 64, 2);
    wait_settled();
    drops_at_start = slice_drops(1);
    start_measure();
    repeat (5 * 32)
      send(queue, 64);
    wait_sent();
    measure_on = 0;
    figure = permille();
    drain();
    check_no_drop(1, drops_at_start);
    report_measure("ingress_permille_headroom2");
    $display("FIGURE ingress_permille_headroom2 %0d", figure);

    // Many queues of one slice
    for (int i = 0; i < 64; i++)
      open_queue(512 + 3 * i + 1, 6, 16, 0);
    wait_settled();
    drops_at_start = slice_drops(2);
    start_measure();
    for (int i = 0; i < 2048; i++)
      send(512 + 3 * random_below(64) + 1, 64);
    wait_sent();
    measure_on = 0;
    figure = permille();
    drain();
    check_no_drop(2, drops_at_start);
    report_measure("ingress_permille_many_queues_random");
    $display("FIGURE ingress_permille_many_queues_random %0d", figure);
    many_queues = figure;

    // Queues of one slice in turn
    in_turn_phase(800, 4, "ingress_permille_many_queues_in_turn_4", figure);
    if (figure < many_queues)
      many_queues = figure;
    in_turn_phase(816, 16, "ingress_permille_many_queues_in_turn_16", figure);
    if (figure < many_queues)
      many_queues = figure;
    $display("FIGURE ingress_permille_many_queues %0d", many_queues);
    if (many_queues < 1000)
      fail($sformatf("many queues of one slice ran at %0d per mille at worst, goal 1000", many_queues));

    // All four slices busy
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 4; i++)
        open_queue(256 * s + 200 + i, 6 + i, 64, i == 3 ? 2 : 0);
    wait_settled();
    for (int i = 0; i < 1200; i++) begin
      int slice;
      int index;
      slice = i % 4;
      index = random_below(4);
      send(256 * slice + 200 + index, index == 3 ? 64 : random_between(64, 256));
    end
    wait_sent();
    drain();
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic reset_traffic_setup();
    random_setup(8, 0);
    wait_settled();
    random_error_percent = 3;
    random_length_limit = 600;
    hw_mode = READY_RANDOM;
    hw_percent = 80;
    cpl_mode = READY_RANDOM;
    cpl_percent = 80;
  endtask

  task automatic check_state_cleared(int queue);
    read_register(context_address(queue));
    check_cursor(queue);
    for (int c = 0; c < 5; c++)
      read_register(counter_address(queue >> 8, c));
    read_register(16'h0008);
  endtask

  // Core reset in mid-traffic
  task automatic reset_core_in_traffic();
    packet_request_t request;
    int              watched;
    reset_traffic_setup();
    watched = random_queues[1];
    random_packets_left = -1;
    random_traffic = 1;
    wait_cycles(300 + random_below(300));
    fork
      register_access(cursor_address(watched), 0, 32'd0, CHECK_CURSOR);
      begin
        wait_cycles(random_below(40));
        pulse_core_reset_aligned();
      end
      begin
        wait_cycles(60);
        random_traffic = 0;
        request = proper_request(600, 40);
        request.hold_for_page = 0;
        directed_packets.push_back(request);
        queue_page(600);
      end
    join

    // First access after release
    register_access(cursor_address(5), 0, 32'd0, CHECK_EXACT);
    register_access(16'h0000, 0, 32'd0, CHECK_EXACT);
    recover_core();
    wait_sent();
    drain();
    check_state_cleared(watched);
    configure(600, 6, 16, 0, 1);
    send(600, 200);
    drain();
    check_cursor(600);
  endtask

  // Core reset with every hand-over skid full
  task automatic reset_core_with_full_skids();
    int queues [4];
    for (int k = 0; k < 4; k++) begin
      queues[k] = 256 * k + 60;
      open_queue(queues[k], 6, 64, k);
    end
    wait_settled();
    hw_mode = READY_LOW;
    for (int i = 0; i < 24; i++)
      send(queues[i % 4], 64 + 40 * (i % 3));
    wait_cycles(80);
    pulse_core_reset(100.0);
    hw_mode = READY_ALWAYS;
    recover_core();
    directed_packets.delete();
    wait_sent();
    drain();
    for (int k = 0; k < 4; k++)
      check_state_cleared(queues[k]);
  endtask

  // APB reset in mid-traffic
  task automatic reset_apb_in_traffic();
    reset_traffic_setup();
    random_packets_left = -1;
    random_traffic = 1;
    fork
      background_registers(6);
      begin
        wait_cycles(150 + random_below(150));
        pulse_apb_reset_aligned();
      end
    join
    read_register(context_address(random_queues[2]));
    read_register(16'h0000);
    wait_cycles(400);
    drain();
    random_traffic = 0;
    foreach (random_queues[i])
      check_cursor(random_queues[i]);
  endtask

  task automatic reset_minimum_lengths();
    pulse_core_reset(100.0);
    recover_core();
    pulse_apb_reset(100.0);
    read_register(16'h0000);
    fork
      pulse_core_reset(100.0);
      pulse_apb_reset(100.0);
    join
    recover_core();
    fork
      pulse_core_reset(100.0);
      begin
        #(55.0);
        pulse_apb_reset(100.0);
      end
    join
    recover_core();
    fork
      pulse_apb_reset(100.0);
      begin
        #(37.0);
        pulse_core_reset(100.0);
      end
    join
    recover_core();
    open_queue(40, 6, 8, 1);
    wait_settled();
    repeat (12)
      send(40, random_between(1, 300));
    drain();
    check_cursor(40);
  endtask

  // Resets inside each transfer cycle
  task automatic reset_in_transfers();
    int transfer;
    configure(257, 7, 5, 3, 0);
    configure(258, 8, 9, 4, 0);
    read_register(context_address(257));
    transfer = last_access_pclk_cycles;
    note($sformatf("a context read takes %0d pclk cycles from setup to ready", transfer));

    for (int offset = 0; offset <= transfer + 1; offset++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      old_value = model.context_table[257];
      new_value = make_context(6 + offset % 8, 1 + offset, offset % 64, 0);
      fork
        register_access(context_address(257), 1, new_value, CHECK_NONE);
        begin
          @(posedge pclk);
          repeat (offset)
            @(posedge pclk);
          #(0.5 + 0.7 * random_below(12));
          pulse_apb_reset_aligned();
        end
      join
      read_register(context_address(258));
      register_access(context_address(257), 0, 32'd0, CHECK_NONE);
      if (last_rdata === old_value)
        model.context_table[257] = old_value;
      else if (last_rdata !== new_value)
        fail($sformatf("context of queue 257 reads %h after an APB reset in cycle %0d of its write, expected %h or %h",
                       last_rdata, offset, old_value, new_value));
    end

    for (int offset = 0; offset <= transfer + 1; offset++) begin
      configure(257, 7, 5, 3, 0);
      fork
        register_access(context_address(257), 0, 32'd0, CHECK_EXACT);
        begin
          @(posedge pclk);
          repeat (offset)
            @(posedge pclk);
          #(0.3 + 0.7 * random_below(14));
          pulse_core_reset(100.0);
        end
      join
      recover_core();
      read_register(context_address(257));
    end

    for (int offset = 0; offset <= transfer; offset += 2) begin
      configure(258, 8, 9, 4, 0);
      fork
        register_access(context_address(258), 0, 32'd0, CHECK_EXACT);
        begin
          @(posedge pclk);
          repeat (offset)
            @(posedge pclk);
          #(1.3 + 0.7 * random_below(14));
          fork
            pulse_core_reset(100.0);
            pulse_apb_reset(100.0);
          join
        end
      join
      recover_core();
      read_register(context_address(258));
    end
  endtask

  task automatic test_reset();
    reset_core_in_traffic();
    reset_core_with_full_skids();
    reset_apb_in_traffic();
    reset_minimum_lengths();
    reset_in_transfers();

    // Traffic after the resets
    open_queue(41, 7, 8, 2);
    open_queue(553, 6, 4, 0);
    wait_settled();
    repeat (20) begin
      send(41, random_between(1, 400));
      send(553, random_between(1, 200));
    end
    drain();
  endtask

  // ===========================================================================
  // Review cases
  // ===========================================================================

  // R1: refills under one queue
  task automatic review_r1();
    int queue;
    queue = 12;
    open_queue(queue, 6, 32, 0);
    wait_settled();
    repeat (8 * 32)
      send(queue, 64);
    drain();
    check_cursor(queue);
  endtask

  // R2 and second review 2
  task automatic review_r2();
    int a;
    int others [4];
    a = 260;
    others = '{261, 262, 263, 264};
    open_queue(a, 6, 64, 0);
    foreach (others[i])
      open_queue(others[i], 6, 64, i);
    wait_settled();
    for (int distance = 0; distance <= 4; distance++)
      repeat (6) begin
        send(a, 64);
        for (int k = 0; k < distance; k++)
          send(others[k], 64);
      end
    drain();
    check_cursor(a);

    // Context rewrites under traffic
    random_queues.delete();
    random_queues.push_back(a);
    random_queues.push_back(others[0]);
    random_error_percent = 0;
    random_stray_percent = 0;
    random_length_limit = 128;
    random_repeat_percent = 60;
    random_hold_for_page = 1;
    random_packets_left = -1;
    random_traffic = 1;
    for (int i = 0; i < 24; i++) begin
      wait_cycles(i % 7);
      write_register(context_address(a), model.context_table[a]);
      register_access(cursor_address(a), 0, 32'd0, CHECK_CURSOR);
    end
    random_traffic = 0;
    random_hold_for_page = 0;
    random_repeat_percent = 30;
    drain();
    check_cursor(a);

    // Completion row halves
    for (int k = 0; k <= 3; k++) begin
      int q;
      q = 270 + k;
      configure(q, 6, 4, 0, 1);
      post_pages(q, 2);
      wait_settled();
      send(q, 64);
      for (int j = 0; j < 6; j++)
        send(others[j % 4], 64 * (j + 1));
      send(q, 64);
      for (int j = 0; j < k; j++)
        send(others[j], 64);
      send(q, 200);
      drain();
      check_cursor(q);
    end
    for (int k = 0; k <= 3; k++) begin
      int q;
      q = 280 + k;
      configure(q, 6, 4, 0, 1);
      post_pages(q, 1);
      wait_settled();
      send(q, 64);
      for (int j = 0; j < 6; j++)
        send(others[j % 4], 100);
      send(q, 64);
      for (int j = 0; j < k; j++)
        send(others[j], 64);
      send(q, 200, 0);
      drain();
      check_cursor(q);
    end
  endtask

  // R3: completion behind writes
  task automatic review_r3();
    int queue;
    queue = 520;
    open_queue(queue, 6, 64, 0);
    wait_settled();
    for (int offset = 6; offset <= 16; offset++) begin
      repeat (4)
        send(queue, 64);
      wait_sent();
      while (cycle < last_start_cycle + offset)
        @(posedge clk);
      hw_mode = READY_LOW;
      wait_cycles(14);
      hw_mode = READY_ALWAYS;
      drain();
    end
  endtask

  // R4: tail lines
  task automatic review_r4();
    int lengths [8];
    lengths = '{1, 63, 64, 65, 127, 128, 129, 1500};
    for (int i = 0; i < 3; i++) begin
      int queue;
      queue = 931 + 2 * i;
      open_queue(queue, 7, 64, i == 2 ? 63 : i + 1);
      wait_settled();
      foreach (lengths[j])
        send(queue, lengths[j]);
      drain();
    end
  endtask

  // R5: one page a packet
  task automatic review_r5();
    open_queue(33, 11, 1, 0);
    open_queue(34, 11, 2, 0);
    wait_settled();
    for (int i = 0; i < 10; i++) begin
      send(33, 1500);
      send(34, 1500);
    end
    wait_sent(20000);
    drain();
    check_cursor(33);
    check_cursor(34);
  endtask

  // R6: pages swept by reset
  task automatic review_r6();
    int queue;
    queue = 45;
    open_queue(queue, 6, 16, 0);
    wait_settled();
    repeat (4)
      send(queue, 64);
    drain();
    pulse_core_reset(100.0);
    recover_core();
    check_state_cleared(queue);
    configure(queue, 6, 16, 0, 1);
    send(queue, 64, 0);
    drain();
    check_cursor(queue);
  endtask

  // R7: refill under a stall
  task automatic review_r7();
    for (int i = 0; i <= 10; i++)
      open_queue(101 + 4 * i, 6, 64, 0);
    for (int count = 3; count <= 9; count++) begin
      int refill_base;
      refill_base = 513 + 16 * (count - 3);
      for (int j = 0; j < 4; j++)
        configure(refill_base + 4 * j, 6, 64, 0, 1);
      wait_settled();
      wait_cycles(70);
      hw_mode = READY_LOW;
      for (int i = 0; i < count + 2; i++)
        send(101 + 4 * i, 64);
      wait_cycles(30);
      for (int j = 0; j < 4; j++)
        post_pages(refill_base + 4 * j, 1);
      wait_cycles(40);
      hw_mode = READY_ALWAYS;
      wait_sent();
      drain();
    end
  endtask

  // R9: host port stalls
  task automatic review_r9();
    random_setup(6, 0);
    wait_settled();
    random_length_limit = 600;
    hw_mode = READY_TOGGLE;
    random_phase(150, 0);
    hw_mode = READY_BURSTS;
    burst_low_max = 200;
    random_phase(150, 0);
    drain();
  endtask

  // Refills of rows that interleaved queues keep reading
  task automatic review_refill_race();
    int queues [4];
    for (int i = 0; i < 4; i++) begin
      queues[i] = 2 + 4 * i + 512 * (i % 2);
      open_queue(queues[i], 6, 2 + i % 2, 0);
    end
    wait_settled();
    for (int round = 0; round < 30; round++)
      for (int i = 0; i < 4; i++)
        send(queues[i], 64 * (1 + (round + i) % 2));
    wait_sent();
    drain();
    for (int i = 0; i < 4; i++)
      check_cursor(queues[i]);
  endtask

  // Starved refills
  task automatic review_starved_refill();
    int busy [8];
    for (int i = 0; i < 8; i++) begin
      busy[i] = 640 + 4 * i;
      open_queue(busy[i], 6, 1024, 0);
    end
    for (int j = 0; j < 6; j++)
      configure(680 + 4 * j, 6, 4, 0, 1);
    wait_settled();
    for (int round = 0; round < 40; round++)
      for (int i = 0; i < 8; i++)
        send(busy[i], 64);
    wait_cycles(30);
    for (int j = 0; j < 6; j++)
      post_pages(680 + 4 * j, 1);
    for (int j = 0; j < 6; j++) begin
      send(680 + 4 * j, 100);
      for (int i = 0; i < 8; i++)
        send(busy[i], 64);
    end
    wait_sent();
    drain();
    for (int j = 0; j < 6; j++)
      check_cursor(680 + 4 * j);
  endtask

  // R11: many queues, one slice
  task automatic review_r11();
    int drops_at_start;
    for (int i = 0; i < 32; i++)
      open_queue(768 + 2 * i, 6, 8, 0);
    wait_settled();
    drops_at_start = slice_drops(3);
    start_measure();
    for (int i = 0; i < 600; i++)
      send(768 + 2 * random_below(32), 64);
    wait_sent();
    measure_on = 0;
    note($sformatf("many queues of one slice ran at %0d permille", permille()));
    drain();
    check_no_drop(3, drops_at_start);
  endtask

  // Second review 1: length errors
  task automatic review_second_1();
    int queue;
    queue = 410;
    open_queue(queue, 6, 32, 0);
    wait_settled();
    repeat (3)
      send(queue, 640);
    send_shaped(queue, 24 * 64, 23, 64, 0, 1);
    repeat (6)
      send(queue, 64);
    drain();
    check_cursor(queue);

    // Extra beats in the last stride
    queue = 411;
    open_queue(queue, 6, 8, 0);
    wait_settled();
    send(queue, 7 * 64);
    send_shaped(queue, 64, 3, 64, 0, 1);
    send(queue, 64);
    send(queue, 64);
    drain();
    check_cursor(queue);
  endtask

  // Second review 3: INIT fence
  task automatic review_second_3();
    int queue;
    int other;
    queue = 815;
    other = 817;
    open_queue(queue, 6, 64, 0);
    open_queue(other, 6, 64, 0);
    wait_settled();
    send(queue, 64);
    send(queue, 300);
    wait_sent();
    hw_mode = READY_LOW;
    wait_cycles(20);
    fork
      begin
        host_manual(queue);
        configure(queue, 6, 64, 0, 0);
        initialize(queue);
      end
      begin
        wait_cycles(600);
        hw_mode = READY_ALWAYS;
      end
    join
    drain();
    check_cursor(queue);

    // Writes of another queue
    send(other, 64);
    send(other, 500);
    wait_sent();
    hw_mode = READY_LOW;
    wait_cycles(10);
    fork
      initialize(queue);
      begin
        wait_cycles(500);
        hw_mode = READY_ALWAYS;
      end
    join
    drain();
    check_cursor(queue);
  endtask

  // Second review 5: late response
  task automatic review_second_5();
    open_queue(5, 6, 64, 0);
    open_queue(9, 6, 64, 0);
    wait_settled();
    send(5, 64 * 3);
    send(9, 64 * 7);
    send(9, 64);
    drain();
    send(5, 64);
    wait_sent();
    hw_mode = READY_LOW;
    wait_cycles(30);
    fork
      register_access(cursor_address(5), 0, 32'd0, CHECK_EXACT);
      begin
        wait_cycles(300);
        pulse_apb_reset(100.0);
      end
    join
    if (!last_aborted)
      fail("the cursor read behind stalled writes ended before the APB reset");
    fork
      check_cursor(9);
      begin
        wait_cycles(800);
        hw_mode = READY_ALWAYS;
      end
    join
    check_cursor(5);
    check_cursor(9);
    drain();
  endtask

  // ===========================================================================
  // Protocol model traces
  // ===========================================================================

  // A refused INIT leaves the page row alone, also with a post in flight
  task automatic init_enabled_queue_keeps_pages();
    int queue;
    note("case init_enabled_queue_keeps_pages");
    queue = 950;
    host_manual(queue);
    configure(queue, 6, 1, 0, 1);
    post_pages(queue, 1);
    wait_settled();
    send(queue, 64);
    drain();

    // Refused with the row settled
    post_pages(queue, 1);
    wait_settled();
    initialize(queue);
    if (!last_slverr)
      fail($sformatf("INIT of enabled queue %0d ended without slverr", queue));
    wait_cycles(100);
    send(queue, 64);
    drain();
    check_cursor(queue);

    // Refused while a post is on its way
    post_pages(queue, 1);
    initialize(queue);
    if (!last_slverr)
      fail($sformatf("INIT of enabled queue %0d with a post in flight ended without slverr", queue));
    wait_settled();
    wait_cycles(100);
    send(queue, 64);
    drain();
    check_cursor(queue);
    read_register(counter_address(queue >> 8, COUNT_PACKETS));
    read_register(counter_address(queue >> 8, COUNT_DROP_NO_PAGE));
  endtask

  // INIT of a disabled queue while completions of its slice wait at cpl_*.
  // After the plain trace, seven full batches of a third queue go ahead of
  // the held completion, and a short burst of cpl_ready lets only some of
  // them leave while the INIT waits.
  task automatic init_after_held_completion();
    int queue;
    int batches;
    int other;
    int waited;
    longint held_from;
    note("case init_after_held_completion");
    queue = 470;
    batches = 472;
    host_manual(queue);
    host_manual(batches);
    configure(batches, 6, 1024, 0, 1);
    post_pages(batches, 1);
    for (int round = 0; round < 4; round++) begin
      other = 474 + round;
      host_manual(other);
      configure(queue, 6, 4, 0, 1);
      configure(other, 6, 1, 0, 1);
      post_pages(queue, 1);
      post_pages(other, 1);
      wait_settled();

      // A record waits in the batch of the queue to be initialized
      send(queue, 64);
      drain();
      configure(queue, 6, 4, 0, 0);

      // The drop for lack of a page sends the other queue's record
      cpl_mode = READY_LOW;
      if (round > 0)
        repeat (7 * 4)
          send(batches, 64);
      send(other, 64);
      send(other, 64, 0);
      wait_sent();
      waited = 0;
      while (!(cpl_valid === 1'b1 && model.outstanding_writes() == 0) && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (waited == 400)
        fail("completions never reached cpl_* before the INIT");
      wait_cycles(20);
      held_from = cycle;
      completion_left_cycle[other] = -1;
      fork
        initialize(queue);
        begin
          wait_cycles(400);
          if (round > 0) begin
            cpl_mode = READY_ALWAYS;
            wait_cycles(2 * round);
            cpl_mode = READY_LOW;
            wait_cycles(400);
          end
          cpl_mode = READY_ALWAYS;
        end
      join
      if (last_slverr)
        fail($sformatf("INIT of disabled queue %0d ended with slverr", queue));
      else if (completion_left_cycle[other] < held_from || completion_left_cycle[other] > last_answer_cycle)
        fail($sformatf("INIT of queue %0d answered in cycle %0d, completion of queue %0d held since cycle %0d left in cycle %0d",
                       queue, last_answer_cycle, other, held_from, completion_left_cycle[other]));
      drain();
      check_cursor(queue);
    end
  endtask

  // Tail-line holds at every distance from the next packet of the queue
  task automatic tail_line_same_queue_back_to_back();
    int queue;
    int spacer;
    int first_id;
    int tails;
    int lengths [2][4];
    note("case tail_line_same_queue_back_to_back");
    queue = 960;
    spacer = 961;
    lengths = '{'{63, 64, 127, 191}, '{2, 64, 66, 130}};
    open_queue(spacer, 6, 1024, 0);
    for (int h = 0; h < 2; h++) begin
      int headroom;
      headroom = h == 0 ? 2 : 63;
      open_queue(queue, 6, 1024, headroom);
      wait_settled();
      first_id = model.packets.size();
      for (int distance = 0; distance <= 4; distance++)
        for (int i = 0; i < 4; i++) begin
          send(queue, lengths[h][i]);
          repeat (distance)
            send(spacer, 64);
        end
      send(queue, lengths[h][0]);
      wait_sent();
      drain();
      check_cursor(queue);
      tails = 0;
      for (int id = first_id; id < model.packets.size(); id++)
        if (model.packets[id].queue == queue && model.packets[id].tail)
          tails++;
      if (tails < 20)
        fail($sformatf("only %0d packets of queue %0d at headroom %0d had a tail line", tails, queue, headroom));
      host_manual(queue);
      configure(queue, 6, 1024, headroom, 0);
      initialize(queue);
    end
  endtask

  task automatic test_review();
    review_r1();
    review_r2();
    review_r3();
    review_r4();
    review_r5();
    review_r7();
    review_r9();
    review_r11();
    review_starved_refill();
    review_refill_race();
    review_second_1();
    review_second_3();
    review_second_5();
    init_enabled_queue_keeps_pages();
    init_after_held_completion();
    tail_line_same_queue_back_to_back();
    review_r6();
  endtask

  // ===========================================================================
  // Corner cases
  // ===========================================================================

  // Descriptor FIFO full while refills starve
  task automatic corner_descriptor_burst();
    int posted [16];
    int busy [8];
    for (int i = 0; i < 8; i++) begin
      busy[i] = 96 + 32 * i;
      open_queue(busy[i], 6, 1024, 0);
    end
    for (int i = 0; i < 16; i++) begin
      posted[i] = 131 + 5 * i;
      configure(posted[i], 6, 2, 0, 1);
    end
    wait_settled();

    // Every descriptor offered back to back, two pages a queue, while start
    // beats of bank 0 read a new row in every cycle
    for (int i = 0; i < 16; i++)
      post_pages(posted[i], 2);
    for (int round = 0; round < 24; round++)
      for (int i = 0; i < 8; i++)
        send(busy[i], 1);
    wait_sent();
    wait_settled();

    // Both pages of each queue exactly once
    for (int i = 0; i < 16; i++) begin
      send(posted[i], 64);
      send(posted[i], 64);
      send(posted[i], 64);
      send(posted[i], 64);
      send(posted[i], 64, 0);
    end
    wait_sent();
    drain();
    for (int i = 0; i < 16; i++)
      check_cursor(posted[i]);
  endtask

  // Entry registers of every bank after a core reset
  task automatic corner_entry_after_reset();
    int queues [4];
    for (int b = 0; b < 4; b++) begin
      queues[b] = 740 + b;
      open_queue(queues[b], 6, 16, 0);
    end
    wait_settled();
    for (int b = 0; b < 4; b++) begin
      send(queues[b], 64);
      send(queues[b], 100);
    end
    drain();

    // The swept rows hold no page, so each packet is dropped
    pulse_core_reset(100.0);
    recover_core();
    for (int b = 0; b < 4; b++)
      configure(queues[b], 6, 16, 0, 1);
    wait_cycles(40);
    for (int b = 0; b < 4; b++)
      send(queues[b], 64, 0);
    drain();
    for (int b = 0; b < 4; b++) begin
      check_cursor(queues[b]);
      post_pages(queues[b], 1);
    end
    wait_settled();
    for (int b = 0; b < 4; b++)
      send(queues[b], 64);
    drain();
    for (int b = 0; b < 4; b++)
      check_cursor(queues[b]);
  endtask

  // Accesses in the first cycles after each reset, at every phase of pclk
  task automatic corner_apb_after_resets();
    configure(301, 9, 12, 5, 0);
    for (int phase = 0; phase < 10; phase++) begin
      rst_n = 1'b0;
      #(100.0);
      @(posedge pclk);
      #(0.3 + 0.97 * phase);
      rst_n = 1'b1;
      register_access(context_address(301), 0, 32'd0, CHECK_EXACT);
      read_register(16'h0000);
      recover_core();
      configure(301, 9, 12 + phase, 5, 0);

      presetn = 1'b0;
      #(100.0);
      @(posedge pclk);
      #(0.3 + 0.97 * phase);
      presetn = 1'b1;
      read_register(context_address(301));
      read_register(16'h0004);
    end
  endtask

  // Core reset while completions wait at cpl_*
  task automatic corner_reset_held_completions();
    int queues [4];
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 4; k++) begin
        queues[k] = 256 * k + 90 + round;
        open_queue(queues[k], 6, 64, k);
      end
      wait_settled();
      cpl_mode = READY_LOW;
      hw_mode = round == 1 ? READY_TOGGLE : READY_ALWAYS;
      for (int i = 0; i < 40; i++)
        send(queues[i % 4], 1 + 50 * (i % 3));
      wait_sent();
      wait_cycles(60 + 7 * round);
      pulse_core_reset(100.0);
      cpl_mode = READY_ALWAYS;
      hw_mode = READY_ALWAYS;
      recover_core();
      wait_cycles(200);
      drain();
    end
  endtask

  // Configuration responses behind writes still inside the slice. The packet
  // sizes span the writes that the top can hold, so that some are left in the
  // slice's skid when the slot reaches it, and the short burst of hw_ready
  // lets out only part of them.
  task automatic corner_response_behind_writes();
    int queues [4];
    for (int k = 0; k < 4; k++) begin
      queues[k] = 256 * k + 120;
      open_queue(queues[k], 6, 64, 0);
      configure(queues[k] + 1, 6, 4, 0, 0);
    end
    wait_settled();
    for (int k = 0; k < 4; k++) begin
      for (int kind = 0; kind < 4; kind++) begin
        hw_mode = READY_LOW;
        send(queues[k], 64 * (4 + (4 * k + kind) % 6) - 3 * kind);
        wait_sent();
        wait_cycles(10);
        fork
          case (kind)
            0: check_cursor(queues[k]);
            1: read_register(counter_address(k, 0));
            2: initialize(queues[k] + 1);
            default: flush(queues[k]);
          endcase
          begin
            wait_cycles(200);
            hw_mode = READY_ALWAYS;
            wait_cycles(3 + (4 * k + kind) % 6);
            hw_mode = READY_LOW;
            wait_cycles(200);
            hw_mode = READY_ALWAYS;
          end
        join
        drain();
      end
    end
  endtask

  // DROP_DISABLED of one slice past bit 14
  task automatic corner_long_counter();
    int queue;
    queue = 256 + 140;
    configure(queue, 6, 4, 0, 0);
    read_register(counter_address(1, 1));
    repeat (16400)
      send(queue, 1, 0);
    wait_sent(40000);
    drain();
    read_register(counter_address(1, 1));
  endtask

  // While hw_ready is low, one-line packets of one slice wait in the ingress
  // register and its skid, the spine stage, four slice stages, the slice's
  // write skid and output register, the pair's head and skid, the merge stage,
  // and the output register and its skid.
  localparam int SLICE_SKID_DEPTH = 4;
  localparam int HELD_BEHIND_HOST = 2 + 1 + 4 + (SLICE_SKID_DEPTH + 1) + 2 + 1 + 2;

  // Write skids full before the ingress stops
  task automatic buffer_skids_fill();
    for (int slice = 0; slice < 4; slice++) begin
      int queue;
      int taken;
      queue = 256 * slice + 150;
      open_queue(queue, 6, 1024, 0);
      wait_settled();
      wait_cycles(40);

      hw_mode = READY_LOW;
      wait_cycles(4);
      start_measure();
      repeat (HELD_BEHIND_HOST + 8)
        send(queue, 64);
      wait_cycles(80);
      measure_on = 0;
      taken = measure_beats;
      if (taken != HELD_BEHIND_HOST)
        fail($sformatf("slice %0d took %0d one-line packets while hw_ready was low, expected %0d with every skid full",
                       slice, taken, HELD_BEHIND_HOST));

      hw_mode = READY_ALWAYS;
      wait_sent();
      drain();
      host_manual(queue);
    end
  endtask

  // Descriptor FIFO entry freed by a starved refill
  // Start beats read bank 0 in every cycle, so the first refill is written in
  // cycle t + 11, the latest allowed, and leaves the FIFO in cycle t + 12. The
  // fourth descriptor taken in that cycle leaves three entries in use, so the
  // fifth must be taken in cycle t + 13.
  task automatic descriptor_entry_freed();
    int     posted [5];
    int     posts [5];
    longint first;
    longint taken [2];
    wait_settled();
    wait_cycles(40);

    // Two rows of bank 0 in turn
    for (int round = 0; round < 40; round++) begin
      send(200, 1, 0);
      send(204, 1, 0);
    end
    wait_cycles(12);

    // Three descriptors into the empty FIFO
    for (int i = 0; i < 5; i++) begin
      posted[i] = 8 + 4 * i;
      posts[i] = host_posted[posted[i]];
    end
    for (int i = 0; i < 3; i++)
      queue_page(posted[i]);
    while (host_posted[posted[0]] == posts[0]) begin
      @(posedge clk);
      #0.01;
    end
    first = last_desc_cycle;

    // Fourth in the cycle of the pop, fifth behind it
    while (cycle < first + 11) begin
      @(posedge clk);
      #0.01;
    end
    queue_page(posted[3]);
    queue_page(posted[4]);
    taken = '{-1, -1};
    for (int k = 0; k < 40 && taken[1] < 0; k++) begin
      @(posedge clk);
      #0.01;
      for (int i = 0; i < 2; i++)
        if (taken[i] < 0 && host_posted[posted[3 + i]] > posts[3 + i])
          taken[i] = cycle;
    end
    for (int i = 0; i < 2; i++)
      if (taken[i] != first + 12 + i)
        fail($sformatf("descriptor offered in cycle t + %0d %s, with at most three in the FIFO", 12 + i,
                       taken[i] < 0 ? "not taken" : $sformatf("taken in cycle t + %0d", taken[i] - first)));

    wait_sent();
    drain();
  endtask

  task automatic test_corners();
    corner_descriptor_burst();
    corner_entry_after_reset();
    corner_apb_after_resets();
    corner_reset_held_completions();
    corner_response_behind_writes();
    corner_long_counter();
    buffer_skids_fill();
    descriptor_entry_freed();
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    #0.1;
    if (test_name == "reset")
      watchdog_ns = 1.5e6;
    for (int q = 0; q < QUEUES; q++)
      last_page_drop[q] = -1;
    power_up();
    latency_probe(1016);
    case (test_name)
      "directed": test_directed();
      "random":   test_random();
      "workload": test_workload();
      "stalls":   test_stalls();
      "reset":    test_reset();
      "review":   test_review();
      "corners":  test_corners();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
