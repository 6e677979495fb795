// ============================================================================
// jackdaw_tb.sv   self-checking top-level testbench of the decoder
// ============================================================================

`timescale 1ns/1ps

module jackdaw_tb;

  import jackdaw_tb_pkg::*;
  import jackdaw_model_pkg::*;

  localparam realtime RING_PERIOD   = 100.0;
  localparam realtime TCK_PERIOD    = 100.0;
  localparam realtime SMP_NOMINAL   = 80.0;
  localparam realtime CLK_NOMINAL   = 8.695;
  localparam realtime CLK_HIGH      = 4.348;
  localparam realtime CLK_LOW       = 4.347;
  localparam realtime RST_N_MIN     = 300.0;
  localparam realtime TRST_N_MIN    = 100.0;
  localparam int      FRAME_BYTES   = 64;
  localparam int      BLOCK_FRAMES  = 128;
  localparam int      SOFT_RESET_EDGES = 52;
  localparam realtime NEVER         = 1.0e15;

  // ==========================================================================
  // Run options
  // ==========================================================================

  string       test_name;
  string       test_list [$];
  int          test_turn;
  event        turn_changed;
  int          name_from;
  real         clk_period;
  real         smp_phase;
  real         ring_phase;
  real         tck_phase;
  realtime     smp_period;
  int unsigned seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sustained";
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.695;
    if (!$value$plusargs("smp_phase_ns=%f", smp_phase))
      smp_phase = 0.0;
    if (!$value$plusargs("ring_phase_ns=%f", ring_phase))
      ring_phase = 13.0;
    if (!$value$plusargs("tck_phase_ns=%f", tck_phase))
      tck_phase = 31.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    smp_period = SMP_NOMINAL;

    // Several tests may share one run, named in order and joined by a
    // plus sign (+test=registers+overflow); each starts with its own rst_n
    test_turn = 0;
    name_from = 0;
    for (int k = 0; k <= test_name.len(); k++) begin
      if (k == test_name.len() || test_name[k] == "+") begin
        test_list.push_back(test_name.substr(name_from, k - 1));
        name_from = k + 1;
      end
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic   clk;
  logic   smp_clk;
  logic   ring_clk;
  logic   tck;
  longint clk_cycles;

  // Every delay is a constant. A delay taken from a variable may be zero,
  // and the simulator then evaluates much of the design twice in each time
  // step, which made the bench 1.7 times slower. Other spans are made of
  // constant steps, the longest last, so that a wait of 100 ns or more is
  // ordered as one delay would be against a clock edge at the same instant.
  task automatic wait_span(input realtime span);
    longint picoseconds;
    if (span <= 0.0)
      return;
    picoseconds = longint'(span * 1000.0);
    repeat (picoseconds % 10) #0.001;
    repeat (picoseconds / 10 % 10) #0.01;
    repeat (picoseconds / 100 % 10) #0.1;
    repeat (picoseconds / 1000 % 10) #1;
    repeat (picoseconds / 10000 % 10) #10;
    repeat (picoseconds / 100000 % 10) #100;
    repeat (picoseconds / 1000000 % 10) #1000;
    repeat (picoseconds / 10000000 % 10) #10000;
    repeat (picoseconds / 100000000 % 10) #100000;
    repeat (picoseconds / 1000000000) #1000000;
  endtask

  initial begin
    realtime high;
    clk = 1'b0;
    #0.001;
    if (clk_period == CLK_NOMINAL) begin
      forever begin
        #(CLK_LOW);
        clk = 1'b1;
        #(CLK_HIGH);
        clk = 1'b0;
      end
    end
    high = $rtoi(clk_period * 500.0 + 0.5) / 1000.0;
    forever begin
      wait_span(clk_period - high);
      clk = 1'b1;
      wait_span(high);
      clk = 1'b0;
    end
  end

  initial
    clk_cycles = 0;

  always @(posedge clk)
    clk_cycles = clk_cycles + 1;

  initial begin
    smp_clk = 1'b0;
    #0.001;
    wait_span(smp_phase);
    forever begin
      if (smp_period == SMP_NOMINAL)
        #(SMP_NOMINAL / 2.0);
      else
        wait_span(smp_period / 2.0);
      smp_clk = 1'b1;
      if (smp_period == SMP_NOMINAL)
        #(SMP_NOMINAL / 2.0);
      else
        wait_span(smp_period / 2.0);
      smp_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #0.001;
    wait_span(ring_phase);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
    end
  end

  initial begin
    tck = 1'b0;
    #0.001;
    wait_span(tck_phase);
    forever begin
      #(TCK_PERIOD / 2.0);
      tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
    end
  end

  // Time of rising edge number k of ring_clk, counted from 1
  function automatic realtime ring_edge_time(longint k);
    return 0.001 + ring_phase + RING_PERIOD / 2.0 + RING_PERIOD * (k - 1);
  endfunction

  // ==========================================================================
  // Design
  // ==========================================================================

  logic       rst_n = 1'b0;
  logic       trst_n = 1'b1;
  logic       test_mode = 1'b0;
  logic       smp_frame;
  logic [7:0] smp_data;
  logic       ring_din;
  logic       tms;
  logic       tdi;
  wire  [7:0] dec_score;
  wire        dec_decision;
  wire        dec_valid;
  wire        dec_irq;
  wire        ring_dout;
  wire        tdo;

  jackdaw dut (
    .smp_clk      (smp_clk),
    .smp_frame    (smp_frame),
    .smp_data     (smp_data),
    .dec_score    (dec_score),
    .dec_decision (dec_decision),
    .dec_valid    (dec_valid),
    .dec_irq      (dec_irq),
    .ring_clk     (ring_clk),
    .ring_din     (ring_din),
    .ring_dout    (ring_dout),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .trst_n       (trst_n),
    .test_mode    (test_mode),
    .clk          (clk),
    .rst_n        (rst_n)
  );

  // ==========================================================================
  // Bus models
  // ==========================================================================

  bit   reset_acted;
  logic ring_active;
  logic tap_active;
  logic dec_active;
  logic dec_in_reset;
  logic [1:0] ring_sync;
  logic [1:0] tap_sync;
  wire  tap_reset_in;

  smp_source u_smp (
    .smp_clk   (smp_clk),
    .smp_frame (smp_frame),
    .smp_data  (smp_data)
  );

  ring_host u_ring (
    .ring_clk  (ring_clk),
    .ring_dout (ring_dout),
    .active    (ring_active),
    .clk_stamp (clk_cycles),
    .ring_din  (ring_din)
  );

  tap_host u_tap (
    .tck         (tck),
    .tdo         (tdo),
    .tap_reset_n (tap_sync[1]),
    .active      (tap_active),
    .tms         (tms),
    .tdi         (tdi)
  );

  dec_monitor u_dec (
    .smp_clk      (smp_clk),
    .dec_score    (dec_score),
    .dec_decision (dec_decision),
    .dec_valid    (dec_valid),
    .dec_irq      (dec_irq),
    .active       (dec_active),
    .in_reset     (dec_in_reset)
  );

  // Reset of each domain: asserted at once, released after two edges of its
  // clock
  always @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n)
      ring_sync <= 2'b00;
    else
      ring_sync <= {ring_sync[0], 1'b1};
  end

  assign tap_reset_in = rst_n & trst_n;

  always @(posedge tck or negedge tap_reset_in) begin
    if (!tap_reset_in)
      tap_sync <= 2'b00;
    else
      tap_sync <= {tap_sync[0], 1'b1};
  end

  always @(*) begin
    ring_active = reset_acted & rst_n & ring_sync[1];
    tap_active = reset_acted & tap_reset_in & tap_sync[1];
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int errors;
  int checks;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition)
      fail(text);
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Outputs in reset
  // ==========================================================================

  // rst_n holds every output low and trst_n holds tdo low. The reset at the
  // start of a run is left out, because a random start state is cleared
  // only at the first edges of the clocks.
  bit outputs_judged;

  always @(posedge clk) begin
    if (outputs_judged && !rst_n && {dec_valid, dec_score, dec_decision, dec_irq, ring_dout, tdo} !== 12'h000)
      fail($sformatf("outputs under rst_n: dec_valid %b, dec_score %b, dec_decision %b, dec_irq %b, ring_dout %b, tdo %b",
                     dec_valid, dec_score, dec_decision, dec_irq, ring_dout, tdo));
    if (outputs_judged && !trst_n && tdo !== 1'b0)
      fail($sformatf("tdo %b under trst_n", tdo));
  end

  // ==========================================================================
  // Reference model and register shadow
  // ==========================================================================

  jackdaw_model model;
  bit [31:0]    shadow [256];
  realtime      cfg_settled_at;
  realtime      last_block_end;
  jackdaw_cfg_t job_cfg [$];
  realtime      job_block_end [$];
  int           bench_n;
  int           blocks_ended;
  int           decisions_checked;
  int           jobs_lost;
  int           overruns_expected;
  bit           expect_overrun;
  bit           blocks_known;
  int unsigned  blocks_last;
  int unsigned  job_steps_last;
  bit           scoreboard_busy;
  logic [9:0]   last_word;
  realtime      last_word_time;
  realtime      last_word_block_end;
  int           writes_in_flight;

  function automatic void shadow_reset();
    for (int a = 0; a < 256; a++)
      shadow[a] = reset_value(a[7:0]);
  endfunction

  function automatic jackdaw_cfg_t cfg_now();
    jackdaw_cfg_t cfg;
    cfg.label = shadow[REG_LABEL][1:0];
    cfg.forget = shadow[REG_FORGET][15:0];
    cfg.kb = shadow[REG_SCORE][3:0];
    cfg.ks = shadow[REG_SCORE][11:8];
    cfg.adapt = shadow[REG_CONTROL][CONTROL_ADAPT];
    cfg.irq_en = shadow[REG_CONTROL][CONTROL_IRQ];
    for (int k = 0; k < 16; k++)
      cfg.weight[k] = byte'(shadow[REG_WEIGHT0 + k / 4] >> (8 * (k % 4)));
    cfg.budget = shadow[REG_BUDGET][7:0];
    return cfg;
  endfunction

  // The model restarts exactly as the core does after any core reset. The
  // init pass loads the allowance from the BUDGET that the ring holds.
  function automatic void model_core_reset();
    model.core_reset(shadow[REG_BUDGET][7:0]);
    job_cfg.delete();
    job_block_end.delete();
    bench_n = 0;
    blocks_known = 1'b0;
    job_steps_last = 0;
  endfunction

  function automatic void block_ended(realtime t);
    blocks_ended++;
    last_block_end = t;
    if (t < cfg_settled_at || writes_in_flight > 0)
      fail("bench: a configuration write lands too close to a block end");
    if (expect_overrun) begin
      model.drop_block();
      overruns_expected++;
      note($sformatf("block %0d ended in stress mode and is expected to be dropped", blocks_ended));
    end else begin
      job_cfg.push_back(cfg_now());
      job_block_end.push_back(t);
    end
  endfunction

  // ==========================================================================
  // Sample stream
  // ==========================================================================

  stimulus_t   stim_set [2];
  int          schedule [$];
  bit          stream_on;
  bit          arm_generator;
  realtime     restart_at;
  realtime     hold_from;
  realtime     hold_to;
  int          cut_next;
  int          cut_all;
  int          cut_limit;
  bit          switch_period_at_open;
  bit          accept_at_open;
  int          idle_next;
  int          idle_left;
  int          block_stop;
  longint      gen_index;
  int          frame_pos;
  shortint     frame_words [32];
  longint      frames_started;
  realtime     frame_start_time;
  int          frame_class;

  // Samples reach the Goertzel bank only while the bench believes so
  bit          smp_accept;
  realtime     smp_accept_from;
  realtime     unsure_from;
  realtime     unsure_to;
  longint      samples_sent;
  longint      samples_delivered;

  function automatic void deliver(int ch, shortint d, realtime t);
    samples_sent++;
    if (t >= unsure_from && t <= unsure_to) begin
      if (!stim_set[frame_class].silent[ch])
        fail($sformatf("bench: sample of channel %0d completes inside a reset window", ch));
      return;
    end
    if (!smp_accept)
      return;
    samples_delivered++;
    if (ch == 31)
      bench_n++;
    if (model.push_sample(ch, d)) begin
      bench_n = 0;
      block_ended(t);
    end
  endfunction

  function automatic void frame_opened(realtime t);
    frames_started++;
    frame_start_time = t;
    if (accept_at_open) begin
      smp_accept = 1'b1;
      accept_at_open = 1'b0;
    end
    if (!smp_accept && t >= smp_accept_from)
      smp_accept = 1'b1;
  endfunction

  function automatic bit overlaps_hold(realtime first_edge);
    realtime last_edge;
    last_edge = first_edge + (FRAME_BYTES - 1) * smp_period;
    return (first_edge < hold_to) && (last_edge + 400.0 > hold_from);
  endfunction

  function automatic void open_frame();
    int gen_block;
    if (arm_generator) begin
      gen_index = 0;
      arm_generator = 1'b0;
    end
    gen_block = int'(gen_index / BLOCK_FRAMES);
    frame_class = 0;
    if (gen_block < schedule.size() && schedule[gen_block] == 1)
      frame_class = 1;
    for (int ch = 0; ch < 32; ch++)
      frame_words[ch] = stimulus_sample(stim_set[frame_class], gen_index[31:0], ch);
    gen_index++;
    frame_pos = 0;
    cut_limit = cut_all > 0 ? cut_all : FRAME_BYTES;
    if (cut_next > 0) begin
      cut_limit = cut_next;
      cut_next = 0;
    end
  endfunction

  initial begin : stream
    realtime  next_edge;
    bit       start;
    bit       in_frame;
    bit [7:0] data;
    int       ch;
    frame_pos = FRAME_BYTES;
    forever begin
      @(negedge smp_clk);
      next_edge = $realtime + smp_period / 2.0;
      start = 1'b0;
      if (restart_at > 0.0 && next_edge >= restart_at) begin
        start = 1'b1;
        restart_at = 0.0;
      end else if (frame_pos < FRAME_BYTES && frame_pos == cut_limit) begin
        start = 1'b1;
      end else if (frame_pos >= FRAME_BYTES && stream_on && !overlaps_hold(next_edge) && bench_n < block_stop) begin
        if (idle_left > 0)
          idle_left--;
        else
          start = 1'b1;
      end
      if (start) begin
        open_frame();
        idle_left = idle_next;
        idle_next = 0;
        if (switch_period_at_open) begin
          smp_period = SMP_NOMINAL;
          switch_period_at_open = 1'b0;
        end
      end

      in_frame = frame_pos < FRAME_BYTES;
      ch = frame_pos / 2;
      if (in_frame)
        data = frame_pos[0] ? frame_words[ch][7:0] : frame_words[ch][15:8];
      else
        data = hash3(seed, 32'hD1E, u_smp.edge_count[31:0]) & 8'hFF;
      u_smp.drive(in_frame && frame_pos == 0, data);

      @(posedge smp_clk);
      if (in_frame) begin
        if (frame_pos == 0)
          frame_opened($realtime);
        if (frame_pos[0])
          deliver(ch, frame_words[ch], $realtime);
        frame_pos++;
      end
    end
  end

  task automatic wait_frames(input int count);
    longint target;
    target = frames_started + count;
    while (frames_started < target)
      @(posedge smp_clk);
  endtask

  // Waits until the current block has taken n whole frames
  task automatic wait_block_index(input int n);
    while (bench_n != n)
      @(posedge smp_clk);
  endtask

  task automatic wait_time(input realtime t);
    if (t > $realtime)
      wait_span(t - $realtime);
  endtask

  // ==========================================================================
  // Register ring access
  // ==========================================================================

  // A write changes the shadow as its request starts. A block must not end
  // while it is in flight or within 3 us of its last bit, nor may it land
  // within 6 us after a block end whose job is still to come, because the
  // core takes a write into its snapshot within 2 us.
  function automatic void write_landed(realtime last_bit);
    if (last_bit + 3000.0 > cfg_settled_at)
      cfg_settled_at = last_bit + 3000.0;
    if (last_bit >= last_block_end && last_bit < last_block_end + 6000.0 && job_cfg.size() > 0)
      fail("bench: a configuration write lands while a block-end job may start");
  endfunction

  function automatic void check_return(bit [47:0] sent, bit [47:0] back, bit [31:0] expected);
    bit [3:0]  hop;
    bit        write;
    bit [7:0]  addr;
    hop = sent[46:43];
    write = sent[42];
    addr = sent[39:32];
    check(back[47] === 1'b1, "ring: returned frame without start bit");
    check(back[46:43] === hop - 4'd1,
          $sformatf("ring: hop %0d came back as %0d, expected %0d", hop, back[46:43], hop - 4'd1));
    check(back[42:32] === sent[42:32],
          $sformatf("ring: write and address field %03h came back as %03h", sent[42:32], back[42:32]));
    if (hop != 0 || write) begin
      check(back[31:0] === sent[31:0],
            $sformatf("ring: data %08h of a frame not read here came back as %08h", sent[31:0], back[31:0]));
    end else if (!is_known(addr)) begin
      check(back[31:0] === 32'h0,
            $sformatf("ring: unknown address %02h read as %08h, expected 0", addr, back[31:0]));
    end else if (is_rw(addr)) begin
      check((back[31:0] & field_mask(addr)) === expected,
            $sformatf("ring: register %02h read %08h, expected %08h in mask %08h",
                      addr, back[31:0], expected, field_mask(addr)));
      check((back[31:0] & zero_mask(addr)) === 32'h0,
            $sformatf("ring: register %02h read %08h, expected zeros in mask %08h",
                      addr, back[31:0], zero_mask(addr)));
    end
  endfunction

  function automatic bit [47:0] ring_word(bit [3:0] hop, bit write, bit [7:0] addr, bit [31:0] data);
    return {1'b1, hop, write, 2'b00, addr, data};
  endfunction

  // Ring requests are queued and carried out by one service process, so
  // that the transfer and its checks exist once in the bench
  bit [47:0] ring_request_frame [$];
  longint    ring_request_edge [$];
  int        ring_request_size [$];
  int        ring_request_id [$];
  int        ring_next_id;
  int        ring_unserved;
  bit [31:0] ring_result_data [longint];
  longint    ring_result_stamp [longint];
  realtime   ring_result_last [int];
  event      ring_kick;

  // Frames in order; edges[k] > 0 places frame k at that start edge
  function automatic int ring_submit(input bit [47:0] frames [$], input longint edges [$]);
    int     id;
    longint span_end;
    id = ring_next_id;
    ring_next_id++;
    span_end = 0;
    foreach (frames[k]) begin
      ring_request_frame.push_back(frames[k]);
      ring_request_edge.push_back(edges[k]);
      if (edges[k] > 0)
        span_end = edges[k] + 48;
      else if (span_end > 0)
        span_end = span_end + 48;
    end
    ring_request_size.push_back(frames.size());
    ring_request_id.push_back(id);
    ring_unserved++;
    if (edges[0] > 0)
      u_ring.claim(edges[0], span_end);
    return id;
  endfunction

  bit trace;
  initial trace = $test$plusargs("trace");

  task automatic ring_execute_next();
    int        id;
    int        size;
    bit [47:0] frames [$];
    longint    edges [$];
    bit [47:0] returned [$];
    longint    stamps [$];
    bit [31:0] expected [$];
    realtime   last_bit;
    bit        config_write;
    bit [7:0]  addr;
    id = ring_request_id.pop_front();
    size = ring_request_size.pop_front();
    repeat (size) begin
      frames.push_back(ring_request_frame.pop_front());
      edges.push_back(ring_request_edge.pop_front());
    end
    config_write = 1'b0;
    foreach (frames[k]) begin
      addr = frames[k][39:32];
      if (frames[k][46:43] == 4'd0 && is_rw(addr)) begin
        if (frames[k][42]) begin
          if (addr != REG_CONTROL || shadow[addr][3:2] != frames[k][3:2])
            config_write = config_write | (shadow[addr] != (frames[k][31:0] & field_mask(addr)));
          shadow[addr] = frames[k][31:0] & field_mask(addr);
        end
        expected.push_back(shadow[addr]);
      end else begin
        expected.push_back(32'h0);
      end
    end
    if (config_write)
      writes_in_flight++;
    if (trace)
      note($sformatf("ring request %0d: %0d frames, first %012h at edge %0d", id, size, frames[0], edges[0]));
    u_ring.burst(frames, edges, 1'b1, returned, stamps, last_bit);
    if (trace)
      note($sformatf("ring request %0d done: first returned %012h", id, returned[0]));
    if (config_write) begin
      writes_in_flight--;
      write_landed(last_bit);
    end
    foreach (frames[k]) begin
      check_return(frames[k], returned[k], expected[k]);
      ring_result_data[id * 256 + k] = returned[k][31:0];
      ring_result_stamp[id * 256 + k] = stamps[k];
    end
    ring_result_last[id] = last_bit;
  endtask

  initial begin : ring_service
    ring_next_id = 0;
    ring_unserved = 0;
    forever begin
      @(posedge ring_clk or ring_kick);
      while (ring_unserved > 0) begin
        ring_unserved--;
        fork
          ring_execute_next();
        join_none
      end
    end
  end

  task automatic ring_burst(input bit [47:0] frames [$], input longint edges [$],
                            output bit [31:0] data [$], output longint stamps [$]);
    int id;
    id = ring_submit(frames, edges);
    -> ring_kick;
    while (!ring_result_last.exists(id))
      @(posedge ring_clk);
    data.delete();
    stamps.delete();
    foreach (frames[k]) begin
      data.push_back(ring_result_data[id * 256 + k]);
      stamps.push_back(ring_result_stamp[id * 256 + k]);
      ring_result_data.delete(id * 256 + k);
      ring_result_stamp.delete(id * 256 + k);
    end
    ring_result_last.delete(id);
  endtask

  // Frames back to back at the first free edge
  task automatic ring_sequence(input bit [47:0] frames [$], output bit [31:0] data [$],
                               output longint stamps [$]);
    longint edges [$];
    foreach (frames[k])
      edges.push_back(0);
    ring_burst(frames, edges, data, stamps);
  endtask

  // One frame, the common case, without the queues of a burst
  task automatic ring_frame(input bit [3:0] hop, input bit write, input bit [7:0] addr,
                            input bit [31:0] value, input longint at_edge,
                            output bit [31:0] data, output longint stamp);
    int id;
    id = ring_next_id;
    ring_next_id++;
    ring_request_frame.push_back({1'b1, hop, write, 2'b00, addr, value});
    ring_request_edge.push_back(at_edge);
    ring_request_size.push_back(1);
    ring_request_id.push_back(id);
    ring_unserved++;
    if (at_edge > 0)
      u_ring.claim(at_edge, at_edge + 48);
    -> ring_kick;
    while (!ring_result_last.exists(id))
      @(posedge ring_clk);
    data = ring_result_data[id * 256];
    stamp = ring_result_stamp[id * 256];
    ring_result_data.delete(id * 256);
    ring_result_stamp.delete(id * 256);
    ring_result_last.delete(id);
  endtask

  task automatic ring_write(input bit [7:0] addr, input bit [31:0] value);
    bit [31:0] data;
    longint    stamp;
    ring_frame(4'd0, 1'b1, addr, value, 0, data, stamp);
  endtask

  task automatic ring_read(input bit [7:0] addr, output bit [31:0] value);
    longint stamp;
    ring_frame(4'd0, 1'b0, addr, 32'h0, 0, value, stamp);
  endtask

  task automatic ring_read_stamped(input bit [7:0] addr, output bit [31:0] value, output longint stamp);
    ring_frame(4'd0, 1'b0, addr, 32'h0, 0, value, stamp);
  endtask

  // ==========================================================================
  // Decision checking
  // ==========================================================================

  // What the model computed for the job just run, for a mismatch report
  function automatic void explain_job(jackdaw_cfg_t cfg);
    string text;
    text = "";
    for (int k = 0; k < 16; k++)
      text = {text, $sformatf(" %0d*%0d", cfg.weight[k], model.last_features(k))};
    note($sformatf("model job: label %0d forget %0d kb %0d ks %0d adapt %0d irq %0d, raw %0d, mean after %0d, weight*feature:%s",
                   cfg.label, cfg.forget, cfg.kb, cfg.ks, cfg.adapt, cfg.irq_en, model.last_raw(),
                   model.get_mean(), text));
  endfunction

  task automatic check_word(input logic [9:0] word, input realtime t);
    bit [31:0]    job_steps;
    bit [31:0]    blocks;
    bit [31:0]    decision;
    jackdaw_cfg_t cfg;
    logic [9:0]   expected;
    realtime      block_end;
    scoreboard_busy = 1'b1;
    if (job_cfg.size() == 0) begin
      fail($sformatf("decision word %03h without a finished block", word));
      scoreboard_busy = 1'b0;
      return;
    end
    cfg = job_cfg.pop_front();
    block_end = job_block_end.pop_front();
    ring_read(REG_JOB_STEPS, job_steps);
    ring_read(REG_BLOCKS, blocks);
    ring_read(REG_DECISION, decision);
    check(job_steps >= job_steps_last,
          $sformatf("JOB_STEPS went back from %0d to %0d", job_steps_last, job_steps));
    if (blocks_known)
      check(blocks == blocks_last + 1,
            $sformatf("BLOCKS moved from %0d to %0d over one decision", blocks_last, blocks));
    blocks_known = 1'b1;
    blocks_last = blocks;
    job_steps_last = job_steps;
    expected = model.run_job(job_steps, cfg);
    decisions_checked++;
    check(word === expected,
          $sformatf("decision %0d (block end %0.1f ns, JOB_STEPS %0d): expected %03h (irq %0d, decision %0d, score %0d), seen %03h (irq %0d, decision %0d, score %0d)",
                    decisions_checked, block_end, job_steps, expected, expected[9], expected[8],
                    $signed(expected[7:0]), word, word[9], word[8], $signed(word[7:0])));
    if (word !== expected)
      explain_job(cfg);
    check(decision[9:0] === word,
          $sformatf("DECISION register %03h differs from the word %03h", decision[9:0], word));
    note($sformatf("decision %0d: word %03h (score %0d) after %0d steps, %0d rotations in the model, %0.1f us after the block end",
                   decisions_checked, word, $signed(word[7:0]), job_steps, model.rotations(),
                   (t - block_end) / 1000.0));
    last_word = word;
    last_word_time = t;
    last_word_block_end = block_end;
    scoreboard_busy = 1'b0;
  endtask

  initial begin : scoreboard
    logic [9:0] word;
    realtime    t;
    forever begin
      @(posedge smp_clk);
      #1;
      while (u_dec.words.size() > 0) begin
        word = u_dec.words.pop_front();
        t = u_dec.word_time.pop_front();
        check_word(word, t);
      end
    end
  end

  // Waits until every finished block has been decided and checked
  task automatic wait_decisions(input realtime limit);
    realtime deadline;
    deadline = $realtime + limit;
    while ((job_cfg.size() > 0 || scoreboard_busy || u_dec.words.size() > 0) && $realtime < deadline)
      @(posedge smp_clk);
    check(job_cfg.size() == 0 && !scoreboard_busy,
          $sformatf("%0d finished blocks still without a decision word after %0.0f us",
                    job_cfg.size() + scoreboard_busy, limit / 1000.0));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  bit restart_after_reset;

  // Bookkeeping for a reset of the sample unit (and of the core when core
  // is set); the sample side leaves reset two smp_clk edges after the core
  task automatic smp_unit_released(input bit core);
    if (core)
      repeat (2) @(posedge clk);
    repeat (2) @(posedge smp_clk);
    #1;
    smp_accept_from = $realtime;
    if (restart_after_reset)
      restart_at = $realtime;
  endtask

  function automatic void core_asserted();
    model_core_reset();
    smp_accept = 1'b0;
    smp_accept_from = NEVER;
  endfunction

  task automatic pulse_rst_n(input realtime length, input bit with_trst);
    rst_n = 1'b0;
    if (with_trst)
      trst_n = 1'b0;
    shadow_reset();
    core_asserted();
    u_dec.forget_word();
    cfg_settled_at = 0.0;
    u_ring.flush();
    dec_in_reset = 1'b1;
    #1;
    reset_acted = 1'b1;
    if (!dec_active) begin
      fork
        begin
          @(posedge smp_clk);
          #1;
          dec_active = 1'b1;
        end
      join_none
    end
    wait_span(length - 1.0);
    rst_n = 1'b1;
    if (with_trst)
      trst_n = 1'b1;
    dec_in_reset = 1'b0;
    outputs_judged = 1'b1;
    fork
      smp_unit_released(1'b1);
    join_none
  endtask

  task automatic pulse_trst_n(input realtime length);
    trst_n = 1'b0;
    wait_span(length);
    trst_n = 1'b1;
  endtask

  // Soft reset through CONTROL. The write takes effect at the edge that
  // samples its last bit, and the release write follows so that the reset
  // lasts its minimum of one frame (52 ring cycles). Writes in between go to
  // other registers while the domain is in reset.
  task automatic soft_reset(input bit core, input bit sample, input longint at_edge,
                            input bit [7:0] between_addr [$], input bit [31:0] between_data [$],
                            input bit [1:0] control_bits);
    bit [31:0] set_value;
    bit [31:0] release_value;
    longint    first;
    longint    release_edge;
    realtime   asserted;
    realtime   released;
    bit [47:0] frames [$];
    longint    edges [$];
    int        request;
    bit [31:0] status;
    set_value = shadow[REG_CONTROL];
    set_value[3:2] = control_bits;
    set_value[CONTROL_CORE_RESET] = core;
    set_value[CONTROL_SAMPLE_RESET] = sample;
    first = at_edge;
    asserted = ring_edge_time(first + 47);
    release_edge = first + SOFT_RESET_EDGES;
    if (between_addr.size() > 0)
      release_edge = release_edge + 48 * (between_addr.size() + 1);
    released = ring_edge_time(release_edge + 47);
    if (!core) begin
      unsure_from = asserted - 300.0;
      unsure_to = asserted + 200.0;
    end

    release_value = set_value;
    release_value[CONTROL_CORE_RESET] = 1'b0;
    release_value[CONTROL_SAMPLE_RESET] = 1'b0;
    frames.push_back(ring_word(4'd0, 1'b1, REG_CONTROL, set_value));
    edges.push_back(first);
    if (between_addr.size() > 0) begin
      frames.push_back(ring_word(4'd0, 1'b0, REG_CONTROL, 32'h0));
      edges.push_back(first + 50);
    end
    foreach (between_addr[k]) begin
      frames.push_back(ring_word(4'd0, 1'b1, between_addr[k], between_data[k]));
      edges.push_back(0);
    end
    frames.push_back(ring_word(4'd0, 1'b1, REG_CONTROL, release_value));
    edges.push_back(release_edge);

    // STATUS with its address taken 2.5 us after a core reset ends, inside
    // the init pass even after 2 us for the status to reach the ring
    if (core) begin
      frames.push_back(ring_word(4'd0, 1'b0, REG_STATUS, 32'h0));
      edges.push_back(release_edge + 72);
    end
    request = ring_submit(frames, edges);
    -> ring_kick;
    follow_soft_reset(core, sample, asserted, released);
    if (core) begin
      while (!ring_result_last.exists(request))
        @(posedge ring_clk);
      status = ring_result_data[request * 256 + frames.size() - 1];
      check(status[STATUS_INIT_BUSY] === 1'b1,
            $sformatf("STATUS init busy clear 2.5 us after a core reset (%08h)", status));
    end
  endtask

  // Bench side of a soft reset whose bit is set at time asserted and
  // cleared at time released
  task automatic follow_soft_reset(input bit core, input bit sample, input realtime asserted,
                                   input realtime released);
    fork
      begin
        if (!core) begin
          wait_time(unsure_from);
          smp_accept = 1'b0;
        end
        wait_time(asserted);
        if (core)
          core_asserted();
        smp_accept = 1'b0;
        smp_accept_from = NEVER;

        // The port end of the handshake clears at the first smp_clk edge
        // after the assertion, so a word registered at that edge is still
        // delivered, and dec_valid must stay low from the next one on
        @(posedge smp_clk);
        @(posedge smp_clk);
        #1;
        dec_in_reset = 1'b1;
      end
    join_none

    wait_time(released);
    dec_in_reset = 1'b0;
    if (core)
      model_core_reset();
    note($sformatf("soft reset (core %0d, sample %0d) held %0.0f ns", core, sample, released - asserted));
    smp_unit_released(core);
  endtask

  // ==========================================================================
  // TAP access
  // ==========================================================================

  // TAP operations run one at a time in a service process
  localparam int TAP_LEAVE_RESET = 0;
  localparam int TAP_RESET_BY_TMS = 1;
  localparam int TAP_IR_SCAN = 2;
  localparam int TAP_DR_SCAN = 3;
  localparam int TAP_BLIND_SCAN = 4;
  localparam int TAP_IR_PAUSED = 5;
  localparam int TAP_DR_PAUSED = 6;
  localparam int TAP_DR_EMPTY = 7;
  localparam int TAP_IR_EMPTY = 8;

  int        tap_request_op [$];
  int        tap_request_length [$];
  int        tap_request_pause [$];
  bit [63:0] tap_request_value [$];
  int        tap_request_id [$];
  int        tap_next_id;
  bit [63:0] tap_result [int];
  event      tap_kick;

  initial begin : tap_service
    int        op;
    int        id;
    int        length;
    int        pause_after;
    bit [63:0] value;
    bit [63:0] captured;
    bit [3:0]  ir_captured;
    tap_next_id = 0;
    forever begin
      @(posedge tck or tap_kick);
      while (tap_request_id.size() > 0) begin
        op = tap_request_op.pop_front();
        length = tap_request_length.pop_front();
        pause_after = tap_request_pause.pop_front();
        value = tap_request_value.pop_front();
        id = tap_request_id.pop_front();
        captured = 64'h0;
        if (trace)
          note($sformatf("tap request %0d: operation %0d, %0d bits, value %0h", id, op, length, value));
        case (op)
          TAP_LEAVE_RESET  : u_tap.leave_reset();
          TAP_RESET_BY_TMS : u_tap.reset_by_tms();
          TAP_IR_SCAN      : begin
            u_tap.ir_scan(value[3:0], ir_captured);
            captured[3:0] = ir_captured;
          end
          TAP_DR_SCAN      : u_tap.dr_scan(length, value, captured);
          TAP_IR_PAUSED    : begin
            u_tap.ir_scan_paused(value[3:0], ir_captured);
            captured[3:0] = ir_captured;
          end
          TAP_DR_PAUSED    : u_tap.dr_scan_paused(length, pause_after, value, captured);
          TAP_DR_EMPTY     : u_tap.empty_scan(1'b0);
          TAP_IR_EMPTY     : u_tap.empty_scan(1'b1);
          default          : u_tap.blind_scan(value[7:0]);
        endcase
        tap_result[id] = captured;
        if (trace)
          note($sformatf("tap request %0d done: %0h", id, captured));
      end
    end
  end

  task automatic tap_op(input int op, input int length, input bit [63:0] value,
                        output bit [63:0] captured, input int pause_after = 0);
    int id;
    id = tap_next_id;
    tap_next_id++;
    tap_request_op.push_back(op);
    tap_request_length.push_back(length);
    tap_request_pause.push_back(pause_after);
    tap_request_value.push_back(value);
    tap_request_id.push_back(id);
    -> tap_kick;
    while (!tap_result.exists(id))
      @(posedge tck);
    captured = tap_result[id];
    tap_result.delete(id);
  endtask

  task automatic tap_leave_reset();
    bit [63:0] ignored;
    tap_op(TAP_LEAVE_RESET, 0, 64'h0, ignored);
  endtask

  task automatic tap_reset_by_tms();
    bit [63:0] ignored;
    tap_op(TAP_RESET_BY_TMS, 0, 64'h0, ignored);
  endtask

  task automatic tap_dr_scan(input int length, input bit [63:0] value, output bit [63:0] captured);
    tap_op(TAP_DR_SCAN, length, value, captured);
  endtask

  task automatic tap_select(input bit [3:0] ir);
    bit [63:0] captured;
    tap_op(TAP_IR_SCAN, 4, {60'h0, ir}, captured);
    check(captured[1:0] === 2'b01,
          $sformatf("tap: IR captured %b, the low bits must be 01", captured[3:0]));
  endtask

  task automatic tap_read_idcode(input string when);
    bit [63:0] out;
    tap_dr_scan(32, 64'h0, out);
    check(out[31:0] === IDCODE_VALUE,
          $sformatf("tap: IDCODE %s read %08h, expected %08h", when, out[31:0], IDCODE_VALUE));
  endtask

  task automatic tap_test_ctrl(input bit [7:0] value, output bit [7:0] previous);
    bit [63:0] out;
    tap_select(IR_TEST_CTRL);
    tap_dr_scan(8, {56'h0, value}, out);
    previous = out[7:0];
  endtask

  // A ring frame and a TAP access, each in the first cycle after its domain
  // leaves reset; started as rst_n rises
  task automatic first_cycle_access(input bit [7:0] addr, input string when);
    bit [31:0] value;
    longint    stamp;
    fork
      begin
        @(posedge ring_sync[1]);
        #1;
        ring_frame(4'd0, 1'b0, addr, 32'h0, u_ring.edge_count + 1, value, stamp);
      end
      begin
        @(posedge tap_sync[1]);
        tap_leave_reset();
        tap_read_idcode(when);
      end
    join
  endtask

  // A TAP access in the first cycle after trst_n alone
  task automatic trst_n_with_access(input string when);
    pulse_trst_n(TRST_N_MIN);
    @(posedge tap_sync[1]);
    tap_leave_reset();
    tap_read_idcode(when);
  endtask

  // ==========================================================================
  // Run start and end
  // ==========================================================================

  int      watchdog_count;
  realtime run_started_at;

  task automatic run_start(input realtime watchdog, input bit frames);
    int watchdog_id;
    run_started_at = $realtime;
    watchdog_count++;
    watchdog_id = watchdog_count;
    model = new();
    if (test_turn == 0) begin
      errors = 0;
      checks = 0;
    end
    stream_on = 1'b0;
    arm_generator = 1'b1;
    restart_at = 0.0;
    hold_from = NEVER;
    hold_to = 0.0;
    cut_next = 0;
    idle_next = 0;
    idle_left = 0;
    block_stop = BLOCK_FRAMES;
    frames_started = 0;
    frame_class = 0;
    unsure_from = NEVER;
    unsure_to = 0.0;
    smp_accept = 1'b0;
    smp_accept_from = NEVER;
    last_block_end = -1.0e9;
    cfg_settled_at = 0.0;
    blocks_ended = 0;
    decisions_checked = 0;
    jobs_lost = 0;
    samples_sent = 0;
    samples_delivered = 0;
    bench_n = 0;
    overruns_expected = 0;
    expect_overrun = 1'b0;
    scoreboard_busy = 1'b0;
    restart_after_reset = frames;
    cut_all = 0;
    switch_period_at_open = 1'b0;
    accept_at_open = 1'b0;
    writes_in_flight = 0;
    reset_acted = 1'b0;
    outputs_judged = 1'b0;
    dec_active = 1'b0;
    dec_in_reset = 1'b1;
    stim_set[0] = quiet_stimulus(seed);
    stim_set[1] = quiet_stimulus(seed);
    test_mode = 1'b0;
    trst_n = 1'b1;
    shadow_reset();
    fork
      begin
        wait_span(watchdog);
        if (watchdog_id == watchdog_count) begin
          fail($sformatf("watchdog: test %s still going after %0.0f us", test_list[test_turn], watchdog / 1000.0));
          finish_run();
        end
      end
    join_none
    pulse_rst_n(RST_N_MIN, 1'b0);
  endtask

  function automatic void summary();
    $display("SUMMARY test %s: %0d checks, %0d decisions compared, %0d blocks ended, %0d of %0d samples delivered, %0d core cycles, %0.1f us",
             test_turn < test_list.size() ? test_list[test_turn] : test_name, checks, decisions_checked,
             blocks_ended, samples_delivered, samples_sent, clk_cycles, $realtime / 1000.0);
  endfunction

  // Ends one test of the run, and the run after its last test
  task automatic next_test();
    if (test_turn + 1 < test_list.size()) begin
      summary();
      test_turn++;
      -> turn_changed;
    end else begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    int total;
    total = errors + u_ring.errors + u_tap.errors + u_dec.errors;
    summary();
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total);
    $finish;
  endtask

  task automatic write_weights(input int w [16]);
    for (int n = 0; n < 4; n++)
      ring_write(REG_WEIGHT0 + n, pack_weights(w[4 * n], w[4 * n + 1], w[4 * n + 2], w[4 * n + 3]));
  endtask

  task automatic read_status(output bit [31:0] status);
    ring_read(REG_STATUS, status);
  endtask

  // ==========================================================================
  // Stimuli
  // ==========================================================================

  // Two classes with their own spatial patterns and band powers, plus noise,
  // with tone phases redrawn each block
  task automatic class_stimuli(input bit [31:0] silent);
    for (int c = 0; c < 2; c++) begin
      stim_set[c] = quiet_stimulus(seed * 7 + c);
      stim_set[c].silent = silent;
      stim_set[c].phase_per_block = 1'b1;
      stim_set[c].noise = 1200;
      for (int ch = 0; ch < 32; ch++) begin
        int unsigned h;
        h = hash3(seed, c, ch);
        if (c == 0) begin
          stim_set[c].tone_amp[ch][1] = (ch < 16) ? 3000 + int'(h % 3000) : 400;
          stim_set[c].tone_amp[ch][0] = 1500 + int'((h >> 12) % 1000);
          stim_set[c].tone_amp[ch][3] = 300;
        end else begin
          stim_set[c].tone_amp[ch][3] = (ch >= 16) ? 3000 + int'(h % 3000) : 400;
          stim_set[c].tone_amp[ch][2] = 1500 + int'((h >> 12) % 1000);
          stim_set[c].tone_amp[ch][1] = 300;
        end
      end
    end
  endtask

  function automatic void random_weights(input int unsigned key, output int w [16]);
    for (int k = 0; k < 16; k++)
      w[k] = spread(hash3(seed, key, k), 12);
  endfunction

  // Standard configuration: weights, score and bias shifts, forgetting rate
  task automatic configure(input int unsigned key, input int label);
    int w [16];
    random_weights(key, w);
    write_weights(w);
    ring_write(REG_SCORE, 32'h0000_0505);
    ring_write(REG_FORGET, 32'h0000_1000);
    ring_write(REG_LABEL, label);
  endtask

  // ==========================================================================
  // Test helpers
  // ==========================================================================

  task automatic wait_blocks(input int count);
    while (blocks_ended < count)
      @(posedge smp_clk);
  endtask

  // Mid-block status: no job, no init pass, snapshot taken, counters as
  // given. The rest bit and the rests count are judged unless given as -1.
  task automatic check_status(input bit stress, input int overruns, input int overflows,
                              input string where, input int rest = 0, input int rests = 0);
    bit [31:0] status;
    read_status(status);
    check(status[STATUS_INIT_BUSY] === 1'b0, $sformatf("STATUS init busy set %s (%08h)", where, status));
    check(status[STATUS_STRESS] === stress,
          $sformatf("STATUS stress bit %0d %s, expected %0d (%08h)", status[STATUS_STRESS], where, stress, status));
    check(status[STATUS_JOB_BUSY] === 1'b0, $sformatf("STATUS job busy set %s (%08h)", where, status));
    check(status[STATUS_SNAPSHOT] === 1'b1, $sformatf("STATUS snapshot taken clear %s (%08h)", where, status));
    if (overruns >= 0)
      check(status[15:8] == overruns,
            $sformatf("STATUS overruns %0d %s, expected %0d", status[15:8], where, overruns));
    if (overflows >= 0)
      check(status[23:16] == overflows,
            $sformatf("STATUS FIFO overflows %0d %s, expected %0d", status[23:16], where, overflows));
    if (rest >= 0)
      check(status[STATUS_REST] === rest[0],
            $sformatf("STATUS rest bit %0d %s, expected %0d (%08h)", status[STATUS_REST], where, rest, status));
    if (rests >= 0)
      check(status[31:24] == rests,
            $sformatf("STATUS rests %0d %s, expected %0d", status[31:24], where, rests));
  endtask

  // Start edge of a frame whose last bit is sampled at the first edge at or
  // after time t
  function automatic longint ring_start_for_last_bit(realtime t);
    longint last;
    last = longint'((t - ring_edge_time(1)) / RING_PERIOD) + 1;
    while (ring_edge_time(last) < t)
      last++;
    return last - 47;
  endfunction

  // Sample soft reset whose assertion lands time offset after the start of
  // the frame that opens frames_ahead frames from now. The channels around
  // it must be silent, so the outcome does not hang on which of them had
  // crossed the FIFO.
  task automatic sample_reset_in_frame(input int frames_ahead, input realtime offset);
    bit [7:0]  none_addr [$];
    bit [31:0] none_data [$];
    longint    first;
    realtime   target;
    longint    opened;
    opened = frames_started;
    while (frames_started == opened)
      @(posedge smp_clk);
    target = frame_start_time + frames_ahead * FRAME_BYTES * smp_period + offset;
    first = ring_start_for_last_bit(target);
    if (!u_ring.span_free(first, first + 48 + SOFT_RESET_EDGES + 2))
      fail("bench: ring busy where a planned sample reset must go");
    soft_reset(1'b0, 1'b1, first, none_addr, none_data, shadow[REG_CONTROL][3:2]);
  endtask

  // Status flows again after a core reset: no rotation while both class
  // matrices are zero, and skipped steps counted afresh
  task automatic check_after_core_reset();
    bit [31:0] rotations;
    bit [31:0] steps [2];
    ring_read(REG_STEPS, steps[0]);
    ring_read(REG_ROTATIONS, rotations);
    ring_read(REG_STEPS, steps[1]);
    check(rotations == 0, $sformatf("ROTATIONS %0d just after a core reset", rotations));
    check(steps[1] > steps[0], $sformatf("STEPS stays at %0d after a core reset", steps[0]));
  endtask

  task automatic core_reset_now(input bit [7:0] between_addr [$], input bit [31:0] between_data [$],
                                input bit [1:0] control_bits);
    longint first;
    first = u_ring.next_free_edge(3, 48 * (3 + between_addr.size()) + SOFT_RESET_EDGES + 72);
    soft_reset(1'b1, 1'b0, first, between_addr, between_data, control_bits);
  endtask

  // ==========================================================================
  // Test mode
  // ==========================================================================

  localparam int TEST_MODE_CYCLES = 30000;
  localparam int TEST_MODE_AFTER  = 16;

  // test_mode changes only while clk, smp_clk and ring_clk are all low, so
  // that no clock multiplexer passes a short pulse
  task automatic set_test_mode(input bit value);
    do begin
      @(posedge clk);
      wait_span(clk_period - 1.0);
    end while (clk !== 1'b0 || smp_clk !== 1'b0 || ring_clk !== 1'b0);
    test_mode = value;
  endtask

  // The stream stops once the last frame of the current block is under way
  task automatic end_stream_with_block();
    wait_block_index(BLOCK_FRAMES - 1);
    wait_frames(1);
    stream_on = 1'b0;
  endtask

  // The word of the block just ended leaves while test_mode is high, where
  // the port end of the handshake runs on clk and takes rst_n directly. It
  // must come with dec_valid high for exactly one clk cycle. smp_frame
  // stays low, because in the netlist it shifts the scan chains in test
  // mode, and dec_score shows the scan outputs there, so the score is read
  // once test_mode is low again.
  task automatic word_in_test_mode();
    logic [1:0] flags;
    realtime    seen_at;
    int         high_cycles;
    int         cycles;
    int         first_high;
    longint     words_before;
    wait_time(last_block_end + 2000.0);
    words_before = u_dec.word_count;
    check(job_cfg.size() == 1 && u_dec.words.size() == 0,
          $sformatf("bench: %0d blocks without a decision and %0d words queued as test mode starts",
                    job_cfg.size(), u_dec.words.size()));
    dec_active = 1'b0;
    set_test_mode(1'b1);
    note("test_mode high with a block-end job running");

    high_cycles = 0;
    cycles = 0;
    first_high = 0;
    while (cycles < TEST_MODE_CYCLES && (high_cycles == 0 || cycles < first_high + TEST_MODE_AFTER)) begin
      @(posedge clk);
      #1;
      cycles++;
      if ($isunknown(dec_valid)) begin
        fail("dec_valid unknown in test mode");
      end else if (dec_valid) begin
        if (high_cycles == 0) begin
          first_high = cycles;
          flags = {dec_irq, dec_decision};
          seen_at = $realtime;
        end
        high_cycles++;
      end
    end
    set_test_mode(1'b0);

    check(high_cycles > 0,
          $sformatf("no decision word in %0d clk cycles of test mode: the port end of the handshake must run on clk and leave reset with rst_n",
                    TEST_MODE_CYCLES));
    check(high_cycles <= 1, $sformatf("dec_valid high for %0d clk cycles in test mode", high_cycles));
    check(!$isunknown(flags) || high_cycles == 0, $sformatf("decision flags unknown in test mode: %b", flags));
    check(u_dec.word_count == words_before, "bench: the decision port monitor took a word in test mode");

    // The word goes to the scoreboard with the score shown once test_mode
    // is low, and the port monitor starts again from it
    @(posedge smp_clk);
    #1;
    if (high_cycles > 0) begin
      note($sformatf("decision word left in test mode %0d clk cycles after test_mode rose", first_high));
      u_dec.words.push_back({flags, dec_score});
      u_dec.word_time.push_back(seen_at);
    end
    u_dec.forget_word();
    dec_active = 1'b1;
  endtask

  // ==========================================================================
  // Sustained workload: throughput and decisions
  // ==========================================================================

  // Three blocks hold the rotation window, from job 2 to the middle of
  // block 3, and the power window from the first decision to the third.
  // The schedule keeps four classes, so that block 3 takes the same samples
  // as in a longer run.
  localparam int SUSTAINED_BLOCKS = 3;

  task automatic test_sustained();
    bit [31:0] capability;
    bit [31:0] rotations_start;
    bit [31:0] rotations_end;
    bit [31:0] steps_start;
    bit [31:0] steps_end;
    longint    stamp_start;
    longint    stamp_end;
    longint    stamp_status;
    bit [31:0] status;
    bit [31:0] window_status [2];
    bit        working;
    bit [47:0] frames [$];
    bit [31:0] in_job [$];
    longint    stamps [$];
    int        counters_judged;
    longint    cycles;
    int        lanes;
    int        applied;
    run_start(2.6e6, 1'b1);
    counters_judged = 0;
    class_stimuli(32'h0);
    schedule = '{0, 1, 0, 1};
    stream_on = 1'b1;
    configure(11, 0);
    ring_read(REG_CAPABILITY, capability);
    lanes = capability[7:0];
    check(lanes >= 3 && lanes <= 6, $sformatf("CAPABILITY lanes %0d outside 3 to 6", lanes));

    for (int b = 0; b < SUSTAINED_BLOCKS; b++) begin
      wait_block_index(64);
      if (b > 0)
        ring_write(REG_LABEL, schedule[b]);
      wait_block_index(100);
      check_status(1'b0, 0, 0, $sformatf("in block %0d", b));
      if (b == 2) begin
        ring_read_stamped(REG_STEPS, steps_end, stamp_end);
        ring_read_stamped(REG_ROTATIONS, rotations_end, stamp_end);
        read_status(window_status[1]);
      end
      wait_blocks(b + 1);

      // STATUS 10 us into the job; it must show the job busy unless the
      // word comes within 3 us of that
      wait_time(last_block_end + 10.0e3);
      ring_read_stamped(REG_STATUS, status, stamp_status);

      // The sequencer stands still during a job, so counts read between two
      // STATUS reads that both show the job busy are those at its start
      frames = '{ring_word(4'd0, 1'b0, REG_STEPS, 32'h0),
                 ring_word(4'd0, 1'b0, REG_ROTATIONS, 32'h0),
                 ring_word(4'd0, 1'b0, REG_STATUS, 32'h0)};
      ring_sequence(frames, in_job, stamps);
      wait_decisions(300.0e3);
      if (stamp_status * clk_period < last_word_time - 3000.0)
        check(status[STATUS_JOB_BUSY] === 1'b1,
              $sformatf("STATUS job busy clear %0.1f us before the decision word (%08h)",
                        (last_word_time - stamp_status * clk_period) / 1000.0, status));
      else
        note("decision word came too soon to judge the job busy bit");
      if (status[STATUS_JOB_BUSY] && in_job[2][STATUS_JOB_BUSY]) begin
        counters_judged++;
        check(in_job[0] == job_steps_last,
              $sformatf("STEPS read %0d during a job that latched JOB_STEPS %0d", in_job[0], job_steps_last));
        check(in_job[1] == model.rotations(),
              $sformatf("ROTATIONS read %0d during a job, the model applied %0d by its start",
                        in_job[1], model.rotations()));
      end

      // Rotation rate over block 2
      if (b == 1) begin
        ring_read_stamped(REG_STEPS, steps_start, stamp_start);
        ring_read_stamped(REG_ROTATIONS, rotations_start, stamp_start);
        read_status(window_status[0]);
      end
    end
    wait_decisions(300.0e3);
    check(decisions_checked == SUSTAINED_BLOCKS,
          $sformatf("%0d of %0d decisions compared", decisions_checked, SUSTAINED_BLOCKS));
    check(counters_judged > 0, "no job lasted long enough to judge STEPS and ROTATIONS during it");
    note($sformatf("STEPS and ROTATIONS judged during %0d of %0d jobs", counters_judged, SUSTAINED_BLOCKS));

    // ROTATIONS counts every writing step, a correction alone included, and
    // each of them reads its Gram block and writes both class matrices and V
    // The figure counts the cycles of a working engine, so a window that
    // holds a rest, or touches one, gives none. STATUS is read just after
    // each end of the window, and no job falls inside it, so a rest at
    // either end still shows there.
    applied = rotations_end - rotations_start;
    cycles = stamp_end - stamp_start;
    working = !window_status[0][STATUS_REST] && !window_status[1][STATUS_REST]
              && window_status[0][31:24] == window_status[1][31:24];
    check(applied > 0, "no rotation applied over the measurement window");
    check(working, $sformatf("the engine rested in the measurement window: STATUS %08h at its start, %08h at its end",
                             window_status[0], window_status[1]));
    if (applied > 0 && working) begin
      note($sformatf("%0d writing steps and %0d steps in %0d core cycles, %0.2f cycles per writing step, %0d corrections alone in the model by the last job",
                     applied, steps_end - steps_start, cycles, real'(cycles) / real'(applied), model.corrections()));
      $display("FIGURE rotation_cycles %0d", (cycles + applied - 1) / applied);
    end
    $display("FIGURE lanes %0d", lanes);
  endtask

  // ==========================================================================
  // Power workload: stress mode with the Goertzel bank running
  // ==========================================================================

  task automatic test_virus();
    bit [7:0]  previous;
    bit [31:0] status;
    bit [31:0] rotations [2];
    bit [31:0] steps [2];
    realtime   stress_from;
    realtime   stress_to;
    int        polls;
    run_start(120.0e3, 1'b1);
    class_stimuli(32'h0);
    stream_on = 1'b1;

    if (!tap_sync[1])
      @(posedge tap_sync[1]);
    tap_leave_reset();
    tap_test_ctrl(8'h01, previous);
    check(previous == 8'h00, $sformatf("TEST_CTRL read %02h after reset, expected 00", previous));

    polls = 0;
    status = 32'h0;
    while (!status[STATUS_STRESS] && polls < 6) begin
      read_status(status);
      polls++;
    end
    check(status[STATUS_STRESS] === 1'b1, "stress mode not entered after TEST_CTRL bit 0 was set");
    stress_from = $realtime;

    ring_read(REG_ROTATIONS, rotations[0]);
    ring_read(REG_STEPS, steps[0]);
    check_status(1'b1, 0, 0, "in stress mode");
    wait_time(stress_from + 40.0e3);
    ring_read(REG_ROTATIONS, rotations[1]);
    ring_read(REG_STEPS, steps[1]);
    check(rotations[0] == rotations[1],
          $sformatf("ROTATIONS moved from %0d to %0d in stress mode", rotations[0], rotations[1]));
    check(steps[0] == steps[1], $sformatf("STEPS moved from %0d to %0d in stress mode", steps[0], steps[1]));
    stress_to = $realtime;
    check_status(1'b1, 0, 0, "at the end of the stress phase");
    check(u_dec.word_count == 0, "decision word in stress mode");
    check(clk_cycles < 10000, $sformatf("virus run took %0d core cycles", clk_cycles));
    $display("FIGURE stress_from_ns %0d", $rtoi(stress_from) + 1);
    $display("FIGURE stress_to_ns %0d", $rtoi(stress_to));
  endtask

  // ==========================================================================
  // Register ring and TAP
  // ==========================================================================

  task automatic read_all_rw();
    bit [31:0] value;
    ring_read(REG_CONTROL, value);
    ring_read(REG_LABEL, value);
    ring_read(REG_FORGET, value);
    ring_read(REG_SCORE, value);
    ring_read(REG_BUDGET, value);
    for (int n = 0; n < 4; n++)
      ring_read(REG_WEIGHT0 + n, value);
  endtask

  task automatic test_registers();
    bit [31:0] capability;
    bit [31:0] value;
    bit [31:0] steps_before;
    bit [7:0]  previous;
    bit [63:0] out;
    bit [47:0] frames [$];
    bit [31:0] data [$];
    longint    stamps [$];
    bit [7:0]  unknown [$];
    bit [7:0]  rw [$];
    bit [31:0] patterns [$];
    bit [3:0]  bypass_codes [$];
    bit [7:0]  counters [$];
    bit [31:0] controls [$];
    counters = '{REG_JOB_STEPS, REG_ROTATIONS, REG_BLOCKS, REG_DECISION};
    controls = '{32'hFFFF_FFF0, 32'h0000_0004, 32'h0000_0008, 32'h0000_0000, 32'h0000_000C};
    run_start(2.0e6, 1'b0);

    // First cycle after reset, ring and TAP together
    first_cycle_access(REG_CAPABILITY, "in the first cycle after rst_n");
    ring_read(REG_CAPABILITY, capability);
    check(capability[7:0] >= 3 && capability[7:0] <= 6,
          $sformatf("CAPABILITY lanes %0d outside 3 to 6", capability[7:0]));
    check(capability[31:8] === {CAPABILITY_VERSION, 16'h04_20},
          $sformatf("CAPABILITY %08h, expected version %0d, 4 bands, 32 channels", capability, CAPABILITY_VERSION));

    // Reset values after the init pass
    wait_time(run_started_at + 15.0e3);
    read_all_rw();
    check_status(1'b0, 0, 0, "after reset");
    foreach (counters[k]) begin
      ring_read(counters[k], value);
      check(value == 0, $sformatf("register %02h read %08h after reset, expected 0", counters[k], value));
    end
    ring_read(REG_STEPS, steps_before);
    ring_read(REG_STEPS, value);
    check(value > steps_before, $sformatf("STEPS did not advance (%0d, then %0d) with skipped steps", steps_before, value));
    steps_before = value;

    // Every RW register written and read back
    rw = '{REG_LABEL, REG_FORGET, REG_SCORE, REG_BUDGET, REG_WEIGHT0, REG_WEIGHT1, REG_WEIGHT2, REG_WEIGHT3};
    patterns = '{32'hFFFF_FFFF, 32'h5A5A_5A5A, 32'hA5A5_A5A5, 32'h0000_0000, 32'h1234_5678};
    foreach (rw[k]) begin
      foreach (patterns[p]) begin
        ring_write(rw[k], patterns[p] ^ {24'h0, rw[k]});
        ring_read(rw[k], value);
      end
    end
    foreach (controls[p]) begin
      ring_write(REG_CONTROL, controls[p]);
      ring_read(REG_CONTROL, value);
    end

    // RO registers ignore writes
    ring_write(REG_CAPABILITY, 32'h0);
    ring_read(REG_CAPABILITY, value);
    check(value == capability, $sformatf("CAPABILITY changed to %08h by a write", value));
    foreach (counters[k]) begin
      ring_write(counters[k], 32'hFFFF_FFFF);
      ring_read(counters[k], value);
      check(value == 0, $sformatf("RO register %02h read %08h after a write", counters[k], value));
    end
    ring_write(REG_STATUS, 32'hFFFF_FFFF);
    check_status(1'b0, 0, 0, "after a write to STATUS");
    ring_write(REG_STEPS, 32'h0);
    ring_read(REG_STEPS, value);
    check(value > steps_before, $sformatf("STEPS read %0d after a write of 0, %0d before", value, steps_before));

    // Unknown addresses read as zero and ignore writes
    unknown = '{8'h06, 8'h07, 8'h0C, 8'h0F, 8'h16, 8'h1F, 8'h20, 8'h41, 8'h80, 8'hC3, 8'hFF};
    foreach (unknown[k]) begin
      ring_write(unknown[k], 32'hFFFF_FFFF);
      ring_read(unknown[k], value);
    end
    read_all_rw();

    // Frames back to back, including read after write and write after read
    frames = '{ring_word(4'd0, 1'b1, REG_LABEL, 32'h1),
               ring_word(4'd0, 1'b0, REG_LABEL, 32'h0),
               ring_word(4'd0, 1'b1, REG_FORGET, 32'h1234),
               ring_word(4'd0, 1'b0, REG_FORGET, 32'h0),
               ring_word(4'd0, 1'b0, REG_SCORE, 32'h0),
               ring_word(4'd0, 1'b1, REG_SCORE, 32'h0A07),
               ring_word(4'd0, 1'b0, REG_SCORE, 32'h0),
               ring_word(4'd0, 1'b1, REG_BUDGET, 32'hC3C3_C3C3),
               ring_word(4'd0, 1'b0, REG_BUDGET, 32'h0),
               ring_word(4'd0, 1'b0, REG_CAPABILITY, 32'h0),
               ring_word(4'd0, 1'b0, 8'h33, 32'hFFFF_FFFF)};
    ring_sequence(frames, data, stamps);
    check(data[9] == capability, "CAPABILITY read in a burst differs");

    // Frames for other chips pass with the hop count decremented
    frames = '{ring_word(4'd1, 1'b1, REG_LABEL, 32'h0),
               ring_word(4'd5, 1'b0, REG_FORGET, 32'hCAFE_F00D),
               ring_word(4'd15, 1'b1, REG_WEIGHT2, 32'h1111_1111),
               ring_word(4'd0, 1'b1, REG_LABEL, 32'h2),
               ring_word(4'd0, 1'b0, REG_LABEL, 32'h0),
               ring_word(4'd3, 1'b0, REG_LABEL, 32'h0BAD_BEEF),
               ring_word(4'd8, 1'b1, REG_CONTROL, 32'h3)};
    ring_sequence(frames, data, stamps);
    read_all_rw();

    // A write sent while the ring is in reset is not taken
    fork
      begin
        pulse_rst_n(6000.0, 1'b0);
        first_cycle_access(REG_LABEL, "in the first cycle after a long rst_n");
      end
      begin
        bit [47:0] lost [$];
        bit [47:0] back [$];
        realtime   last_bit;
        longint    edges [$];
        #200;
        lost.push_back(ring_word(4'd0, 1'b1, REG_LABEL, 32'h0));
        edges.push_back(0);
        u_ring.burst(lost, edges, 1'b0, back, stamps, last_bit);
      end
    join

    // TAP data registers
    tap_select(IR_IDCODE);
    tap_read_idcode("selected by its code");
    bypass_codes = '{IR_BYPASS, 4'b0000, 4'b0101, 4'b0111, 4'b1110};
    foreach (bypass_codes[k]) begin
      tap_select(bypass_codes[k]);
      tap_dr_scan(9, 64'h0B5, out);
      check(out[8:0] === 9'h16A,
            $sformatf("tap: code %b shifted %03h through, expected one bypass bit (16A)", bypass_codes[k], out[8:0]));
    end
    tap_test_ctrl(8'hA4, previous);
    check(previous == 8'h00, $sformatf("TEST_CTRL read %02h after reset, expected 00", previous));
    tap_test_ctrl(8'h5A, previous);
    check(previous == 8'hA4, $sformatf("TEST_CTRL read %02h, expected A4", previous));
    tap_test_ctrl(8'hA4, previous);
    check(previous == 8'h5A, $sformatf("TEST_CTRL read %02h, expected 5A", previous));

    // Scans that rest in the pause states, and scans that shift nothing
    tap_op(TAP_IR_PAUSED, 4, {60'h0, IR_TEST_CTRL}, out);
    check(out[1:0] === 2'b01, $sformatf("tap: IR captured %b in a paused scan, the low bits must be 01", out[3:0]));
    tap_op(TAP_DR_PAUSED, 8, 64'h3C, out, 3);
    check(out[7:0] === 8'hA4, $sformatf("TEST_CTRL read %02h in a paused scan, expected A4", out[7:0]));
    tap_op(TAP_DR_EMPTY, 0, 64'h0, out);
    tap_dr_scan(8, 64'h96, out);
    check(out[7:0] === 8'h3C,
          $sformatf("TEST_CTRL read %02h after an update with nothing shifted, expected 3C", out[7:0]));
    tap_op(TAP_IR_EMPTY, 0, 64'h0, out);
    tap_op(TAP_DR_PAUSED, 32, 64'h0, out, 13);
    check(out[31:0] === IDCODE_VALUE,
          $sformatf("tap: IDCODE read %08h in a paused scan after an instruction update with nothing shifted",
                    out[31:0]));
    tap_test_ctrl(8'hA4, previous);
    check(previous == 8'h96, $sformatf("TEST_CTRL read %02h, expected 96", previous));

    // trst_n alone at its minimum length, with ring traffic going on
    frames = '{ring_word(4'd0, 1'b0, REG_LABEL, 32'h0),
               ring_word(4'd0, 1'b0, REG_WEIGHT2, 32'h0),
               ring_word(4'd0, 1'b0, REG_FORGET, 32'h0)};
    fork
      ring_sequence(frames, data, stamps);
      begin
        #2000;
        trst_n_with_access("in the first cycle after trst_n");
      end
    join
    tap_test_ctrl(8'h00, previous);
    check(previous == 8'h00, $sformatf("TEST_CTRL read %02h after trst_n, expected 00", previous));

    // trst_n in the middle of a TEST_CTRL scan that would request stress
    tap_select(IR_TEST_CTRL);
    fork
      tap_dr_scan(8, 64'h01, out);
      begin
        repeat (6) @(posedge tck);
        #20;
        pulse_trst_n(TRST_N_MIN);
      end
    join
    tap_reset_by_tms();
    tap_test_ctrl(8'h00, previous);
    check(previous == 8'h00, $sformatf("TEST_CTRL read %02h after a scan cut by trst_n", previous));

    // TAP traffic while trst_n is low is not taken
    trst_n = 1'b0;
    begin
      bit [63:0] ignored;
      tap_op(TAP_BLIND_SCAN, 8, 64'h01, ignored);
    end
    trst_n = 1'b1;
    if (!tap_sync[1])
      @(posedge tap_sync[1]);
    tap_leave_reset();
    tap_test_ctrl(8'h00, previous);
    check(previous == 8'h00, $sformatf("TEST_CTRL read %02h after a scan sent in reset", previous));
    check_status(1'b0, 0, 0, "after the TAP tests");

    // rst_n and trst_n together
    ring_write(REG_LABEL, 32'h1);
    tap_test_ctrl(8'h5A, previous);
    pulse_rst_n(RST_N_MIN, 1'b1);
    first_cycle_access(REG_LABEL, "after rst_n and trst_n together");
    tap_test_ctrl(8'h00, previous);
    check(previous == 8'h00, $sformatf("TEST_CTRL read %02h after rst_n and trst_n", previous));
    wait_time($realtime + 10.0e3);
    read_all_rw();
  endtask

  // ==========================================================================
  // Tones: no wrap at full scale, and phase independence
  // ==========================================================================

  task automatic test_tones();
    int        w [16];
    int        score;
    int        rest;
    int        digit;
    int        feature;
    real       amplitude;
    real       power;
    int        expected;
    bit [31:0] value;
    longint    gap;
    longint    widest;
    run_start(3.4e6, 1'b1);
    stim_set[0] = quiet_stimulus(seed);
    stim_set[0].tone_amp[0][0] = 32767;
    for (int b = 0; b < 4; b++) begin
      stim_set[0].tone_amp[31][b] = 8000 >> b;
      stim_set[0].tone_amp[30][b] = 8000 >> b;
      stim_set[0].tone_phase[30][b] = 32;
    end
    stream_on = 1'b1;

    // Each band's pair of filters 31 and 30, weighted by 4^b
    for (int k = 0; k < 16; k++)
      w[k] = 0;
    for (int b = 0; b < 4; b++) begin
      w[4 * b + 2] = 1 << (2 * b);
      w[4 * b + 3] = -(1 << (2 * b));
    end
    write_weights(w);
    ring_write(REG_SCORE, 32'h0000_0000);
    ring_write(REG_CONTROL, 32'h0000_0008);
    wait_blocks(1);
    wait_decisions(300.0e3);

    score = $signed(last_word[7:0]);
    rest = score;
    for (int b = 0; b < 4; b++) begin
      digit = ((rest % 4) + 4) % 4;
      if (digit == 3)
        digit = -1;
      check(digit != 2, $sformatf("band %0d: tones 90 degrees apart differ by 2 or more codes (score %0d)", b, score));
      note($sformatf("band %0d: feature at 0 degrees minus feature at 90 degrees is %0d", b, digit));
      rest = (rest - digit) / 4;
    end
    check(rest == 0, $sformatf("tones 90 degrees apart differ by more than one code (score %0d)", score));

    // Full-scale tone on the lowest bin, read as feature 0, less the same
    // channel in the other bands, which see none of it
    for (int k = 0; k < 16; k++)
      w[k] = 0;
    w[0] = 1;
    w[4] = -1;
    w[8] = -1;
    w[12] = -1;
    write_weights(w);
    ring_write(REG_SCORE, 32'h0000_0100);
    wait_blocks(2);
    wait_decisions(300.0e3);
    amplitude = 32767.0 / 8.0 * 64.0 / 32.0 * 32767.0 / 131072.0;
    power = amplitude * amplitude;
    expected = 0;
    while (power >= 2.0) begin
      power = power / 2.0;
      expected = expected + 8;
    end
    expected = expected + $rtoi((power - 1.0) * 8.0);
    feature = 2 * $signed(last_word[7:0]) + model.last_features(4) + model.last_features(8)
              + model.last_features(12);
    check(feature >= expected - 2 && feature <= expected + 1,
          $sformatf("full-scale tone: feature %0d or %0d, expected %0d", feature, feature + 1, expected));
    note($sformatf("full-scale tone on bin 1: feature %0d or %0d, expected %0d", feature, feature + 1, expected));
    ring_read(REG_ROTATIONS, value);
    check(value == 0, $sformatf("ROTATIONS %0d with both class matrices at zero", value));

    // The same tone on every channel, learned as class 0 at the largest
    // forgetting rate. The rotations gather it into one filter of band 0,
    // so the extreme filters are then chosen from class diagonals that
    // differ by more than 2^26.
    stim_set[0] = quiet_stimulus(seed);
    for (int ch = 0; ch < 32; ch++)
      stim_set[0].tone_amp[ch][0] = 28000;
    for (int k = 0; k < 16; k++)
      w[k] = 0;
    w[0] = 1;
    w[1] = -1;
    w[2] = 1;
    w[3] = -1;
    write_weights(w);
    ring_write(REG_FORGET, 32'h0000_FFFF);
    ring_write(REG_LABEL, 32'h0);
    wait_blocks(4);
    wait_decisions(300.0e3);
    widest = 0;
    for (int i = 0; i < 32; i++) begin
      gap = longint'(model.get_a(0, 0, i, i)) - longint'(model.get_a(0, 1, i, i));
      if (gap > widest)
        widest = gap;
    end
    check(widest >= 64'd1 << 26,
          $sformatf("bench: the coherent tone left the widest class diagonal gap of band 0 at %0d, below 2^26", widest));
    note($sformatf("coherent tone on every channel: widest class diagonal gap of band 0 is %0d", widest));
    check(decisions_checked == 4, $sformatf("%0d of 4 decisions compared", decisions_checked));
  endtask

  // ==========================================================================
  // Configuration changes, cut frames and a core reset after ring writes
  // ==========================================================================

  task automatic test_config();
    int        w [16];
    bit [7:0]  addr [$];
    bit [31:0] data [$];
    run_start(3.2e6, 1'b1);
    class_stimuli(32'h0);
    schedule = '{0, 1, 0, 0, 0};
    stream_on = 1'b1;
    configure(21, 0);

    // Frames cut short and gaps between frames
    wait_block_index(10);
    cut_next = 37;
    wait_block_index(20);
    cut_next = 20;
    wait_block_index(30);
    cut_next = 63;
    wait_block_index(40);
    cut_next = 1;
    wait_block_index(50);
    idle_next = 10;
    wait_block_index(60);
    idle_next = 100;
    wait_block_index(70);
    cut_next = 2;
    wait_block_index(80);
    cut_next = 62;
    idle_next = 3;
    wait_blocks(1);

    // Label and weights changed in the middle of a block
    wait_block_index(64);
    random_weights(22, w);
    write_weights(w);
    ring_write(REG_LABEL, 32'h1);
    wait_blocks(2);
    wait_decisions(300.0e3);

    // Several writes, then a core reset that also changes CONTROL bits, and
    // one more write while the core is in reset
    wait_block_index(30);
    random_weights(23, w);
    write_weights(w);
    ring_write(REG_FORGET, 32'h0000_2000);
    ring_write(REG_SCORE, 32'h0000_0204);
    ring_write(REG_CONTROL, 32'h0000_000C);
    ring_write(REG_LABEL, 32'h1);
    addr = '{REG_LABEL};
    data = '{32'h0};
    core_reset_now(addr, data, 2'b01);
    check_after_core_reset();
    wait_blocks(3);
    wait_decisions(300.0e3);
    check(decisions_checked == 3, $sformatf("%0d of 3 decisions compared", decisions_checked));
  endtask

  // ==========================================================================
  // Each reset alone in mid-traffic, at its minimum length
  // ==========================================================================

  task automatic test_resets();
    bit [7:0]  none_addr [$];
    bit [31:0] none_data [$];
    bit [31:0] value;
    run_start(4.0e6, 1'b1);
    class_stimuli(32'h0000_0FFF);
    schedule = '{0, 1, 0, 1, 0, 1};
    stream_on = 1'b1;
    configure(31, 0);
    wait_blocks(1);
    wait_decisions(300.0e3);

    // Sample resets mid-frame, swept over the phase of a FIFO transfer, and
    // trst_n alone
    ring_write(REG_LABEL, 32'h1);
    // Every other one lets the cut frame run on after the reset, so its
    // remaining bytes must be dropped until the next frame start
    for (int k = 0; k < 6; k++) begin
      wait_block_index(30 + 12 * k);
      restart_after_reset = k[0] == 1'b0;
      sample_reset_in_frame(3, 600.0 + 117.0 * k);
    end
    restart_after_reset = 1'b1;
    fork
      ring_read(REG_WEIGHT1, value);
      begin
        #1500;
        trst_n_with_access("in the first cycle after trst_n in mid-traffic");
      end
    join
    wait_blocks(2);
    wait_decisions(300.0e3);

    // Core reset alone in mid-frame
    wait_block_index(30);
    core_reset_now(none_addr, none_data, shadow[REG_CONTROL][3:2]);
    check_after_core_reset();
    wait_blocks(3);
    wait_decisions(300.0e3);

    // rst_n alone in mid-frame; the ring registers return to their reset
    // values, so the host writes its configuration again
    wait_block_index(30);
    #1234;
    pulse_rst_n(RST_N_MIN, 1'b0);
    first_cycle_access(REG_LABEL, "in the first cycle after rst_n in mid-traffic");
    configure(32, 1);
    wait_blocks(4);
    wait_decisions(300.0e3);
    check(decisions_checked == 4, $sformatf("%0d of 4 decisions compared", decisions_checked));
  endtask

  // ==========================================================================
  // Resets together
  // ==========================================================================

  task automatic test_together();
    bit [7:0]  none_addr [$];
    bit [31:0] none_data [$];
    bit [31:0] value;
    bit [7:0]  previous;
    longint    stamp;
    longint    first;
    realtime   reset_time;
    run_start(2.6e6, 1'b1);
    class_stimuli(32'h0);
    schedule = '{0, 1, 0, 1};
    stream_on = 1'b1;
    tap_leave_reset();
    configure(41, 0);

    // Core and sample soft resets in one write
    wait_block_index(30);
    first = u_ring.next_free_edge(3, 48 * 2 + SOFT_RESET_EDGES + 72);
    soft_reset(1'b1, 1'b1, first, none_addr, none_data, shadow[REG_CONTROL][3:2]);
    check_after_core_reset();
    wait_blocks(1);
    wait_decisions(300.0e3);

    // rst_n and trst_n together, in mid-frame, in a TEST_CTRL scan and
    // three core cycles after a weight write, while its snapshot crosses.
    // The host then leaves the defaults, weights of zero, so that a stale
    // weight in the core shows in the score.
    wait_block_index(30);
    tap_select(IR_TEST_CTRL);
    first = u_ring.next_free_edge(3, 48);
    reset_time = ring_edge_time(first + 47) + 3.0 * clk_period;
    u_ring.claim(first, first + 48);
    fork
      begin
        bit [47:0] frames [$];
        bit [47:0] back [$];
        longint    edges [$];
        longint    stamps [$];
        realtime   last_bit;
        frames.push_back(ring_word(4'd0, 1'b1, REG_WEIGHT1, 32'h7F7F_7F7F));
        edges.push_back(first);
        u_ring.burst(frames, edges, 1'b0, back, stamps, last_bit);
      end
      begin
        bit [63:0] out;
        wait_time(reset_time - 600.0);
        tap_dr_scan(8, 64'h5A, out);
      end
      begin
        wait_time(reset_time);
        pulse_rst_n(RST_N_MIN, 1'b1);
        @(posedge ring_sync[1]);
        #1;
        ring_frame(4'd0, 1'b0, REG_SCORE, 32'h0, u_ring.edge_count + 1, value, stamp);
      end
    join
    tap_reset_by_tms();
    tap_test_ctrl(8'h00, previous);
    check(previous == 8'h00, $sformatf("TEST_CTRL read %02h after rst_n and trst_n", previous));
    read_all_rw();

    // The word of the last block crosses in test mode
    end_stream_with_block();
    wait_blocks(2);
    word_in_test_mode();
    wait_decisions(300.0e3);
    check(decisions_checked == 2, $sformatf("%0d of 2 decisions compared", decisions_checked));
  endtask

  // ==========================================================================
  // Status copy held through a core reset
  // ==========================================================================

  // Core reset k is set STATUS_HOLD_AFTER + 288 + k ring cycles after the
  // release of the one before, so that the set edges step through four
  // status transfers of four ring cycles each. Two ring cycles are 15 ps
  // longer than 23 clk cycles, and STATUS_HOLD_AFTER is chosen for that
  // drift to spread the sixteen set edges over the clk period, at most
  // 0.77 ns apart at the nominal period.
  localparam int STATUS_HOLD_RESETS = 16;
  localparam int STATUS_HOLD_AFTER  = 212;
  localparam int STATUS_HOLD_READS  = 6;

  // Time from the last rising edge of clk to t
  function automatic realtime clk_phase(realtime t);
    longint period;
    longint first_rise;
    period = longint'(clk_period * 1000.0);
    first_rise = 1 + period - longint'($rtoi(clk_period * 500.0 + 0.5));
    return real'((longint'(t * 1000.0) - first_rise) % period) / 1000.0;
  endfunction

  // Names of the status registers, in the order that the test reads them
  function automatic string status_name(int index);
    case (index)
      0       : return "STATUS";
      1       : return "JOB_STEPS";
      2       : return "ROTATIONS";
      3       : return "STEPS";
      4       : return "BLOCKS";
      default : return "DECISION";
    endcase
  endfunction

  task automatic test_status_hold();
    bit [7:0]  status_regs [STATUS_HOLD_READS];
    bit [47:0] frames [$];
    longint    edges [$];
    bit [31:0] data [$];
    longint    stamps [$];
    bit [31:0] before_reset [STATUS_HOLD_READS];
    bit [31:0] during_reset [STATUS_HOLD_READS];
    bit [31:0] steps_again;
    bit [31:0] status_after;
    bit [31:0] set_value;
    bit [31:0] release_value;
    bit        same;
    longint    reads_from;
    longint    first;
    longint    release_edge;
    realtime   asserted;
    realtime   released;
    int        held;
    string     lost;
    status_regs = '{REG_STATUS, REG_JOB_STEPS, REG_ROTATIONS, REG_STEPS, REG_BLOCKS, REG_DECISION};
    run_start(3.0e6, 1'b0);
    class_stimuli(32'h0);
    stream_on = 1'b1;
    configure(121, 0);

    // One block, so that every field of the first copy is set
    end_stream_with_block();
    wait_blocks(1);
    wait_decisions(300.0e3);
    check(last_word != 10'h000, "bench: the decision word of the block is zero, so DECISION cannot show a lost copy");

    held = 0;
    for (int k = 0; k < STATUS_HOLD_RESETS; k++) begin
      if (k == 0)
        reads_from = u_ring.next_free_edge(3, 48 * 16 + SOFT_RESET_EDGES + 72);
      else
        reads_from = release_edge + 47 + STATUS_HOLD_AFTER;
      first = reads_from + 48 * STATUS_HOLD_READS + k;
      release_edge = first + SOFT_RESET_EDGES + 48 * (STATUS_HOLD_READS + 1);
      asserted = ring_edge_time(first + 47);
      released = ring_edge_time(release_edge + 47);
      set_value = shadow[REG_CONTROL];
      set_value[CONTROL_CORE_RESET] = 1'b1;
      release_value = set_value;
      release_value[CONTROL_CORE_RESET] = 1'b0;

      // Reads before, the set write, the same reads and STEPS again in
      // reset, the release write, and STATUS inside the init pass
      frames.delete();
      edges.delete();
      foreach (status_regs[r]) begin
        frames.push_back(ring_word(4'd0, 1'b0, status_regs[r], 32'h0));
        edges.push_back(r == 0 ? reads_from : 0);
      end
      frames.push_back(ring_word(4'd0, 1'b1, REG_CONTROL, set_value));
      edges.push_back(first);
      foreach (status_regs[r]) begin
        frames.push_back(ring_word(4'd0, 1'b0, status_regs[r], 32'h0));
        edges.push_back(0);
      end
      frames.push_back(ring_word(4'd0, 1'b0, REG_STEPS, 32'h0));
      edges.push_back(0);
      frames.push_back(ring_word(4'd0, 1'b1, REG_CONTROL, release_value));
      edges.push_back(release_edge);
      frames.push_back(ring_word(4'd0, 1'b0, REG_STATUS, 32'h0));
      edges.push_back(release_edge + 72);
      fork
        ring_burst(frames, edges, data, stamps);
        follow_soft_reset(1'b1, 1'b0, asserted, released);
      join
      foreach (before_reset[r]) begin
        before_reset[r] = data[r];
        during_reset[r] = data[STATUS_HOLD_READS + 1 + r];
      end
      steps_again = data[2 * STATUS_HOLD_READS + 1];
      status_after = data[2 * STATUS_HOLD_READS + 3];

      // The copy before the reset: the first follows the block, and each
      // later one the init pass, whose skipped steps are its only nonzero
      // count
      check(before_reset[0] === 32'h0000_0008,
            $sformatf("STATUS %08h before core reset %0d, expected the snapshot bit alone", before_reset[0], k));
      check(before_reset[3] > 0, $sformatf("STEPS 0 before core reset %0d", k));
      if (k == 0) begin
        check(before_reset[1] > 0 && before_reset[2] > 0,
              $sformatf("bench: JOB_STEPS %0d and ROTATIONS %0d after the block, both must be above 0",
                        before_reset[1], before_reset[2]));
        check(before_reset[4] == 1 && before_reset[5][9:0] === last_word,
              $sformatf("BLOCKS %0d and DECISION %08h after the block, expected 1 and the word %03h",
                        before_reset[4], before_reset[5], last_word));
      end else begin
        check(before_reset[1] == 0 && before_reset[2] == 0 && before_reset[4] == 0 && before_reset[5] == 0,
              $sformatf("JOB_STEPS %0d, ROTATIONS %0d, BLOCKS %0d and DECISION %08h after a core reset, expected 0",
                        before_reset[1], before_reset[2], before_reset[4], before_reset[5]));
      end

      // In reset every read returns the last copy sent before it. No frame
      // is sent, so only the step and rotation counts can move on from the
      // read before, and no count can fall.
      lost = "";
      for (int r = 0; r < STATUS_HOLD_READS; r++) begin
        case (r)
          0       : same = during_reset[0][4:0] == before_reset[0][4:0]
                           && during_reset[0][15:8] >= before_reset[0][15:8]
                           && during_reset[0][23:16] >= before_reset[0][23:16]
                           && during_reset[0][31:24] >= before_reset[0][31:24];
          1, 2, 3 : same = during_reset[r] >= before_reset[r];
          default : same = during_reset[r] == before_reset[r];
        endcase
        if (!same)
          lost = {lost, $sformatf(" %s %08h, then %08h;", status_name(r), before_reset[r], during_reset[r])};
      end
      if (steps_again != during_reset[3])
        lost = {lost, $sformatf(" STEPS %08h, then %08h in the same reset;", during_reset[3], steps_again)};
      check(lost == "",
            $sformatf("core reset %0d (set at ring edge %0d, %0.3f ns after a clk edge) replaced the status copy:%s",
                      k, first + 47, clk_phase(asserted), lost));
      if (lost == "")
        held++;
      note($sformatf("core reset %0d set at ring edge %0d, %0.3f ns after a clk edge: STEPS %0d before, %0d in reset",
                     k, first + 47, clk_phase(asserted), before_reset[3], during_reset[3]));
      check(status_after[STATUS_INIT_BUSY] === 1'b1,
            $sformatf("STATUS init busy clear 2.5 us after core reset %0d (%08h)", k, status_after));
    end
    note($sformatf("status copy held through %0d of %0d core resets", held, STATUS_HOLD_RESETS));
    check(decisions_checked == 1, $sformatf("%0d of 1 decision compared", decisions_checked));
  endtask

  // ==========================================================================
  // Sample resets across the decision handshake
  // ==========================================================================

  task automatic test_handshake();
    bit [7:0]  none_addr [$];
    bit [31:0] none_data [$];
    realtime   latency;
    realtime   block_end;
    realtime   target;
    realtime   asserted;
    longint    first;
    longint    words_before;
    bit [31:0] blocks;
    bit [31:0] job_steps;
    logic [9:0] lost_word;
    realtime   offsets [5];
    offsets = '{-400.0, -370.0, -270.0, -40.0, 60.0};
    run_start(5.4e6, 1'b1);
    stim_set[0] = quiet_stimulus(seed);
    stim_set[0].noise = 6000;
    for (int ch = 0; ch < 32; ch++)
      stim_set[0].tone_amp[ch][ch % 4] = 2000 + 100 * ch;
    stim_set[0].phase_per_block = 1'b1;
    stream_on = 1'b1;
    configure(51, 3);

    // The first block after the configuration writes takes longer, so the
    // second one gives the latency
    wait_blocks(2);
    wait_decisions(300.0e3);
    latency = last_word_time - last_word_block_end;
    note($sformatf("decision word %0.0f ns after the block end", latency));

    // Resets before the request crosses, while it is inside the port end's
    // synchronizer, at the edge that registers the word and after it
    for (int k = 0; k < 5; k++) begin
      wait_block_index(118);
      block_end = $realtime + (BLOCK_FRAMES - 118) * FRAME_BYTES * smp_period;
      target = block_end + latency + offsets[k];
      first = ring_start_for_last_bit(target);
      asserted = ring_edge_time(first + 47);
      hold_from = asserted - 400.0;
      hold_to = ring_edge_time(first + SOFT_RESET_EDGES + 47) + 100.0;
      words_before = u_dec.word_count;
      soft_reset(1'b0, 1'b1, first, none_addr, none_data, shadow[REG_CONTROL][3:2]);
      hold_from = NEVER;
      hold_to = 0.0;

      // The word is delivered whole or not at all
      wait_time($realtime + 30.0e3);
      if (u_dec.word_count > words_before) begin
        wait_decisions(100.0e3);
        note($sformatf("sample reset asserted %0.0f ns from dec_valid: word delivered", asserted - last_word_time));
      end else begin
        ring_read(REG_BLOCKS, blocks);
        check(!blocks_known || blocks == blocks_last + 1,
              $sformatf("BLOCKS %0d after a job whose word was cut, %0d before", blocks, blocks_last));
        ring_read(REG_JOB_STEPS, job_steps);
        check(u_dec.word_count == words_before, "decision word delivered late after a reset");
        if (job_cfg.size() > 0) begin
          lost_word = model.run_job(job_steps, job_cfg.pop_front());
          void'(job_block_end.pop_front());
          jobs_lost++;
          blocks_last = blocks;
          job_steps_last = job_steps;
          note($sformatf("sample reset asserted %0.0f ns from the predicted dec_valid: word %03h not delivered",
                         offsets[k], lost_word));
        end else begin
          fail("no decision and no finished block after a cut handshake");
        end
      end
    end
    wait_decisions(300.0e3);
    check(decisions_checked + jobs_lost == 7,
          $sformatf("%0d decisions compared and %0d cut, of 7", decisions_checked, jobs_lost));
  endtask

  // ==========================================================================
  // FIFO overflow and recovery
  // ==========================================================================

  task automatic test_overflow();
    bit [31:0] status;
    run_start(1.6e6, 1'b0);
    stim_set[0] = quiet_stimulus(seed);
    stim_set[0].silent = 32'hFFFF_FFFF;
    wait_time(run_started_at + 12.0e3);
    check_status(1'b0, 0, 0, "before the overflow");

    // Zero samples in frames cut before channel 31 leave the bank as reset,
    // whichever of them the FIFO drops. Each burst ends with one whole zero
    // frame at the nominal clock, so that channel 31 arrives intact.
    for (int phase = 0; phase < 2; phase++) begin
      smp_period = 10.0;
      smp_accept = 1'b0;
      cut_all = 62;
      stream_on = 1'b1;
      wait_frames(phase == 0 ? 6 : 60);
      cut_all = 0;
      switch_period_at_open = 1'b1;
      accept_at_open = 1'b1;
      wait_frames(1);
      stream_on = 1'b0;
      wait_time($realtime + 7.0e3);
      read_status(status);
      if (phase == 0)
        check(status[23:16] > 0 && status[23:16] < 255,
              $sformatf("FIFO overflows %0d after 186 samples at 10 ns a byte", status[23:16]));
      else
        check(status[23:16] == 255,
              $sformatf("FIFO overflows %0d, expected to saturate at 255", status[23:16]));
      note($sformatf("FIFO overflow count %0d", status[23:16]));
    end

    // Recovery at the next frame start
    class_stimuli(32'h0);
    configure(61, 0);
    stream_on = 1'b1;
    wait_blocks(1);
    wait_decisions(300.0e3);
    check_status(1'b0, 0, 255, "after the recovery");
    check(decisions_checked == 1, $sformatf("%0d of 1 decision compared", decisions_checked));
  endtask

  // ==========================================================================
  // Stress mode ended by a core reset and by rst_n
  // ==========================================================================

  task automatic test_stress();
    bit [7:0]  none_addr [$];
    bit [31:0] none_data [$];
    bit [31:0] status;
    bit [31:0] value [2];
    bit [7:0]  previous;
    int        polls;
    run_start(3.2e6, 1'b1);
    class_stimuli(32'h0);
    schedule = '{0, 0, 1, 1};
    stream_on = 1'b1;
    tap_leave_reset();
    configure(71, 0);

    // Stress mode entered late in the first block, so that the block ends
    // in it and is dropped
    wait_block_index(110);
    @(posedge tck);
    tap_test_ctrl(8'h01, previous);
    polls = 0;
    status = 32'h0;
    while (!status[STATUS_STRESS] && polls < 4) begin
      read_status(status);
      polls++;
    end
    check(status[STATUS_STRESS] === 1'b1, "stress mode not entered");
    expect_overrun = 1'b1;
    ring_read(REG_STEPS, value[0]);
    wait_blocks(1);
    wait_time($realtime + 50.0e3);
    ring_read(REG_STEPS, value[1]);
    check(value[0] == value[1], $sformatf("STEPS moved from %0d to %0d in stress mode", value[0], value[1]));
    check_status(1'b1, overruns_expected, 0, "after a block end in stress mode");
    check(u_dec.word_count == 0, "decision word from a block that ended in stress mode");
    ring_read(REG_BLOCKS, value[0]);
    check(value[0] == 0, $sformatf("BLOCKS %0d after a block dropped in stress mode", value[0]));

    // Core reset with TEST_CTRL bit 0 still set: the mode must not return
    expect_overrun = 1'b0;
    core_reset_now(none_addr, none_data, shadow[REG_CONTROL][3:2]);
    check_after_core_reset();
    for (int k = 0; k < 3; k++) begin
      wait_block_index(20 + 40 * k);
      check_status(1'b0, -1, 0, "after a core reset with TEST_CTRL bit 0 set");
    end
    wait_blocks(2);
    wait_decisions(300.0e3);

    // Entry is armed again once the bit has been seen low
    tap_test_ctrl(8'h00, previous);
    check(previous == 8'h01, $sformatf("TEST_CTRL read %02h, expected 01", previous));
    wait_time($realtime + 2.0e3);
    tap_test_ctrl(8'h01, previous);
    polls = 0;
    status = 32'h0;
    while (!status[STATUS_STRESS] && polls < 4) begin
      read_status(status);
      polls++;
    end
    check(status[STATUS_STRESS] === 1'b1, "stress mode not entered again after TEST_CTRL bit 0 went low and high");

    // rst_n ends the mode and clears TEST_CTRL
    pulse_rst_n(RST_N_MIN, 1'b0);
    first_cycle_access(REG_LABEL, "in the first cycle after rst_n in stress mode");
    tap_test_ctrl(8'h00, previous);
    check(previous == 8'h00, $sformatf("TEST_CTRL read %02h after rst_n", previous));
    configure(72, 1);
    wait_block_index(40);
    check_status(1'b0, 0, 0, "after rst_n ended the stress mode");
    wait_blocks(3);
    wait_decisions(300.0e3);
    check(decisions_checked == 2, $sformatf("%0d of 2 decisions compared", decisions_checked));
  endtask

  // ==========================================================================
  // Band 0 rotating alone while bands 1 to 3 skip
  // ==========================================================================

  // A band 0 tone on every channel, with its phases drawn afresh each block,
  // keeps band 0 rotating, while bands 1 to 3 see no energy and skip every
  // step. Band 0 rotations then follow each other with only skipped steps
  // between them, so each band 0 angle waits on the rotation before it.
  localparam int SKIP_BLOCKS         = 7;
  localparam int SKIP_RUN_MINIMUM    = 24;
  localparam int SKIP_FOLLOW_MINIMUM = 400;

  task automatic test_skips();
    bit [47:0]   frames [$];
    bit [31:0]   in_job [$];
    longint      stamps [$];
    int unsigned steps_before;
    int unsigned rotations_before;
    int unsigned steps_moved;
    int unsigned rotations_moved;
    int          counters_judged;
    run_start(5.8e6, 1'b1);
    stim_set[0] = quiet_stimulus(seed);
    stim_set[0].phase_per_block = 1'b1;

    // The tone is kept small. A stronger one leaks into bins 2, 4 and 8
    // through the rounding of the recurrence, and the update then leaves
    // small entries in bands 1 to 3, which are rotated as well.
    for (int ch = 0; ch < 32; ch++)
      stim_set[0].tone_amp[ch][0] = 300 + int'(hash3(seed, 81, ch) % 600);
    stream_on = 1'b1;
    configure(81, 0);
    counters_judged = 0;
    steps_before = 0;
    rotations_before = 0;

    for (int k = 0; k < SKIP_BLOCKS; k++) begin
      wait_blocks(k + 1);

      // Counts during the job, when the sequencer stands still
      wait_time(last_block_end + 10.0e3);
      frames = '{ring_word(4'd0, 1'b0, REG_STATUS, 32'h0),
                 ring_word(4'd0, 1'b0, REG_STEPS, 32'h0),
                 ring_word(4'd0, 1'b0, REG_ROTATIONS, 32'h0),
                 ring_word(4'd0, 1'b0, REG_STATUS, 32'h0)};
      ring_sequence(frames, in_job, stamps);
      wait_decisions(300.0e3);
      if (!in_job[0][STATUS_JOB_BUSY] || !in_job[3][STATUS_JOB_BUSY])
        continue;
      counters_judged++;
      check(in_job[1] == job_steps_last,
            $sformatf("STEPS read %0d during a job that latched JOB_STEPS %0d", in_job[1], job_steps_last));
      check(in_job[2] == model.rotations(),
            $sformatf("ROTATIONS read %0d during job %0d, the model applied %0d by its start",
                      in_job[2], k + 1, model.rotations()));

      // Counts since the previous job
      steps_moved = in_job[1] - steps_before;
      rotations_moved = in_job[2] - rotations_before;
      note($sformatf("block %0d: %0d steps and %0d rotations on the chip, model rotations by band %0d %0d %0d %0d",
                     k + 1, steps_moved, rotations_moved, model.band_rotations(0), model.band_rotations(1),
                     model.band_rotations(2), model.band_rotations(3)));
      steps_before = in_job[1];
      rotations_before = in_job[2];
    end

    check(decisions_checked == SKIP_BLOCKS,
          $sformatf("%0d of %0d decisions compared", decisions_checked, SKIP_BLOCKS));
    check(counters_judged == SKIP_BLOCKS,
          $sformatf("STEPS and ROTATIONS judged during %0d of %0d jobs", counters_judged, SKIP_BLOCKS));
    for (int b = 1; b < 4; b++)
      check(model.band_rotations(b) == 0,
            $sformatf("bench: band %0d applied %0d rotations, the run needs it to skip throughout",
                      b, model.band_rotations(b)));
    check(model.longest_alone(0) >= SKIP_RUN_MINIMUM,
          $sformatf("bench: longest run of band 0 rotations with bands 1 to 3 skipping is %0d, below %0d",
                    model.longest_alone(0), SKIP_RUN_MINIMUM));
    check(model.follows_alone(0) >= SKIP_FOLLOW_MINIMUM,
          $sformatf("bench: %0d band 0 rotations follow the previous band 0 rotation with bands 1 to 3 skipping, below %0d",
                    model.follows_alone(0), SKIP_FOLLOW_MINIMUM));
    note($sformatf("band 0 alone: longest run %0d rotations, %0d rotations right after the previous band 0 rotation, %0d rotations in all",
                   model.longest_alone(0), model.follows_alone(0), model.band_rotations(0)));
  endtask

  // ==========================================================================
  // Steps that apply the orthogonality correction alone
  // ==========================================================================

  // Band b carries one tone on channels 4b and 4b + 1, in opposite phase and
  // 0.19% stronger on the second, and every other channel is silent. The
  // first rotation of each pair then has a double angle near -102,840 units
  // of 2^-16 rad, where the CORDIC's c and s leave both columns 8 units or
  // more below unit norm. The next visit of each column with a silent partner, a pair that
  // never rotates, applies the correction alone, two in each band. The
  // amplitudes were found with the reference model and hold over first jobs
  // from 300 to 6,800 steps.
  localparam int CORRECTION_BLOCKS   = 5;
  localparam int CORRECTION_FROM_JOB = 3;
  localparam int CORRECTION_MINIMUM  = 8;
  localparam int CORRECTION_TONE     = 20000;
  localparam int CORRECTION_PARTNER  = 20038;

  task automatic test_correction();
    bit [47:0]   frames [$];
    bit [31:0]   in_job [$];
    longint      stamps [$];
    int unsigned steps_before;
    int unsigned writes_before;
    int unsigned corrections_before;
    int          counters_judged;
    run_start(4.2e6, 1'b1);
    stim_set[0] = quiet_stimulus(seed);
    for (int b = 0; b < 4; b++) begin
      stim_set[0].tone_amp[4 * b][b] = CORRECTION_TONE;
      stim_set[0].tone_amp[4 * b + 1][b] = -CORRECTION_PARTNER;
    end
    stream_on = 1'b1;
    configure(91, 0);
    counters_judged = 0;
    steps_before = 0;
    writes_before = 0;
    corrections_before = 0;

    for (int k = 0; k < CORRECTION_BLOCKS; k++) begin
      wait_blocks(k + 1);

      // Counts during the job, when the sequencer stands still
      wait_time(last_block_end + 10.0e3);
      frames = '{ring_word(4'd0, 1'b0, REG_STATUS, 32'h0),
                 ring_word(4'd0, 1'b0, REG_STEPS, 32'h0),
                 ring_word(4'd0, 1'b0, REG_ROTATIONS, 32'h0),
                 ring_word(4'd0, 1'b0, REG_STATUS, 32'h0)};
      ring_sequence(frames, in_job, stamps);
      wait_decisions(300.0e3);
      if (k + 1 >= CORRECTION_FROM_JOB)
        check(model.corrections() > 0,
              $sformatf("bench: the model applied no correction alone by job %0d, the run needs some from job %0d on",
                        k + 1, CORRECTION_FROM_JOB));
      if (!in_job[0][STATUS_JOB_BUSY] || !in_job[3][STATUS_JOB_BUSY])
        continue;
      counters_judged++;
      check(in_job[1] == job_steps_last,
            $sformatf("STEPS read %0d during a job that latched JOB_STEPS %0d", in_job[1], job_steps_last));
      check(in_job[2] == model.rotations(),
            $sformatf("ROTATIONS read %0d during job %0d, the model wrote in %0d steps by its start, %0d of them with the correction alone",
                      in_job[2], k + 1, model.rotations(), model.corrections()));

      // Counts since the previous job
      note($sformatf("block %0d: %0d steps and %0d writing steps on the chip, %0d with the correction alone in the model, by band %0d %0d %0d %0d",
                     k + 1, in_job[1] - steps_before, in_job[2] - writes_before,
                     model.corrections() - corrections_before, model.band_corrections(0),
                     model.band_corrections(1), model.band_corrections(2), model.band_corrections(3)));
      steps_before = in_job[1];
      writes_before = in_job[2];
      corrections_before = model.corrections();
    end

    check(decisions_checked == CORRECTION_BLOCKS,
          $sformatf("%0d of %0d decisions compared", decisions_checked, CORRECTION_BLOCKS));
    check(counters_judged == CORRECTION_BLOCKS,
          $sformatf("STEPS and ROTATIONS judged during %0d of %0d jobs", counters_judged, CORRECTION_BLOCKS));
    check(model.corrections() >= CORRECTION_MINIMUM,
          $sformatf("bench: %0d steps with the correction alone in the model, below %0d",
                    model.corrections(), CORRECTION_MINIMUM));
    for (int b = 0; b < 4; b++)
      check(model.band_corrections(b) > 0,
            $sformatf("bench: no step of band %0d applied the correction alone", b));

    // A version 2 chip rotates at a double angle of 64 and more, so the
    // ROTATIONS checks above fail on it once the model skips such a step
    check(model.threshold_skips() > 0,
          "bench: no step of the run had a double angle between 64 and the angle threshold");
    note($sformatf("%0d steps skipped with a double angle between 64 and the angle threshold",
                   model.threshold_skips()));
    note($sformatf("%0d steps with the correction alone among %0d writing steps, largest pair deviation by band %0d %0d %0d %0d",
                   model.corrections(), model.rotations(), model.largest_deviation(0),
                   model.largest_deviation(1), model.largest_deviation(2), model.largest_deviation(3)));
  endtask

  // ==========================================================================
  // Step budget and rest: common checks
  // ==========================================================================

  localparam realtime REST_WAIT_LIMIT = 4.0e6;
  localparam realtime SWEEP_WAIT      = 2.8e6;
  localparam realtime REST_POLL       = 10.0e3;
  localparam realtime REST_HOLD       = 30.0e3;

  // STATUS, STEPS, JOB_STEPS, ROTATIONS and STATUS again, in one burst
  task automatic read_engine(output bit [31:0] values [$]);
    bit [47:0] frames [$];
    longint    stamps [$];
    frames = '{ring_word(4'd0, 1'b0, REG_STATUS, 32'h0),
               ring_word(4'd0, 1'b0, REG_STEPS, 32'h0),
               ring_word(4'd0, 1'b0, REG_JOB_STEPS, 32'h0),
               ring_word(4'd0, 1'b0, REG_ROTATIONS, 32'h0),
               ring_word(4'd0, 1'b0, REG_STATUS, 32'h0)};
    ring_sequence(frames, values, stamps);
  endtask

  // A resting engine: rest bit set in both STATUS reads, no job and no
  // stress, the rests count and the step count as given, and the model's
  // rotations
  task automatic check_resting(input int unsigned steps, input int rests, input string where);
    bit [31:0] engine [$];
    read_engine(engine);
    for (int k = 0; k < 5; k += 4) begin
      check(engine[k][STATUS_REST] === 1'b1, $sformatf("STATUS rest bit clear %s (%08h)", where, engine[k]));
      check(engine[k][STATUS_STRESS] === 1'b0 && engine[k][STATUS_JOB_BUSY] === 1'b0,
            $sformatf("STATUS shows stress or a job %s (%08h)", where, engine[k]));
      check(engine[k][31:24] == rests,
            $sformatf("STATUS rests %0d %s, expected %0d", engine[k][31:24], where, rests));
    end
    check(engine[1] == steps, $sformatf("STEPS %0d %s, expected %0d", engine[1], where, steps));
    check(engine[2] == job_steps_last,
          $sformatf("JOB_STEPS %0d %s, expected %0d", engine[2], where, job_steps_last));
    check(engine[3] == model.rotations(),
          $sformatf("ROTATIONS %0d %s, the model applied %0d", engine[3], where, model.rotations()));
  endtask

  // Waits until the engine rests. It must rest exactly when the budget
  // loaded at the last job end, or at the end of the init pass, is spent,
  // and take no step while it rests.
  task automatic expect_rest(input int rests, input string where, output int unsigned steps);
    bit [31:0]   status;
    bit [31:0]   engine [$];
    realtime     limit;
    realtime     deadline;
    int unsigned expected;
    expected = job_steps_last + model.loaded_budget() * SWEEP;
    steps = expected;
    limit = REST_WAIT_LIMIT;
    if (model.loaded_budget() > 1)
      limit = limit + (model.loaded_budget() - 1) * SWEEP_WAIT;
    deadline = $realtime + limit;
    read_status(status);
    while (!status[STATUS_REST] && $realtime < deadline) begin
      wait_time($realtime + REST_POLL);
      read_status(status);
    end
    if (!status[STATUS_REST]) begin
      read_engine(engine);
      fail($sformatf("no rest %s after %0.0f us: STEPS %0d, JOB_STEPS %0d, a rest expected at %0d (STATUS %08h)",
                     where, limit / 1000.0, engine[1], engine[2], expected, engine[4]));
      return;
    end
    void'(model.run_steps(expected - model.steps()));
    check(model.resting() && model.steps() == expected,
          $sformatf("bench: the model stops at step %0d (resting %0d), the chip is expected to rest at %0d",
                    model.steps(), model.resting(), expected));
    check_resting(expected, rests, where);
    wait_time($realtime + REST_HOLD);
    check_resting(expected, rests, $sformatf("%s, %0.0f us later", where, REST_HOLD / 1000.0));
    note($sformatf("rest %s at %0d steps (JOB_STEPS %0d + %0d sweeps), %0d rotations, rests %0d",
                   where, expected, job_steps_last, model.loaded_budget(), model.rotations(), rests));
  endtask

  // After a job that found the engine resting: rest bit clear, the rests
  // count kept, and steps taken again
  task automatic check_awake(input int rests, input string where);
    bit [31:0] engine [$];
    read_engine(engine);
    check(engine[0][STATUS_REST] === 1'b0 && engine[4][STATUS_REST] === 1'b0,
          $sformatf("STATUS rest bit set %s (%08h, %08h)", where, engine[0], engine[4]));
    check(engine[4][31:24] == rests,
          $sformatf("STATUS rests %0d %s, expected %0d", engine[4][31:24], where, rests));
    check(engine[1] > job_steps_last,
          $sformatf("STEPS %0d %s, no step since JOB_STEPS %0d", engine[1], where, job_steps_last));
  endtask

  // Waits for the given block end and judges the counts during its job,
  // when the sequencer stands still: STEPS is JOB_STEPS and ROTATIONS the
  // model's by the job's start. A budget given is written after the reads,
  // and two more STATUS reads show that it reached the core inside the job.
  task automatic block_with_counts(input int blocks, input int budget_in_job = -1);
    bit [47:0] frames [$];
    bit [31:0] in_job [$];
    longint    stamps [$];
    wait_blocks(blocks);
    wait_time(last_block_end + 10.0e3);
    frames = '{ring_word(4'd0, 1'b0, REG_STATUS, 32'h0),
               ring_word(4'd0, 1'b0, REG_STEPS, 32'h0),
               ring_word(4'd0, 1'b0, REG_ROTATIONS, 32'h0),
               ring_word(4'd0, 1'b0, REG_STATUS, 32'h0)};
    if (budget_in_job >= 0) begin
      frames.push_back(ring_word(4'd0, 1'b1, REG_BUDGET, budget_in_job));
      frames.push_back(ring_word(4'd0, 1'b0, REG_STATUS, 32'h0));
      frames.push_back(ring_word(4'd0, 1'b0, REG_STATUS, 32'h0));
    end
    ring_sequence(frames, in_job, stamps);
    if (budget_in_job >= 0)
      check(in_job[0][STATUS_JOB_BUSY] && in_job[6][STATUS_JOB_BUSY],
            $sformatf("bench: the write of BUDGET did not reach the core inside job %0d (STATUS %08h, then %08h)",
                      blocks, in_job[0], in_job[6]));
    wait_decisions(300.0e3);
    check(in_job[0][STATUS_JOB_BUSY] && in_job[3][STATUS_JOB_BUSY],
          $sformatf("bench: job %0d not seen busy 10 us after its block end, so its counts were not judged", blocks));
    if (in_job[0][STATUS_JOB_BUSY] && in_job[3][STATUS_JOB_BUSY]) begin
      check(in_job[1] == job_steps_last,
            $sformatf("STEPS read %0d during job %0d, which latched JOB_STEPS %0d", in_job[1], blocks, job_steps_last));
      check(in_job[2] == model.rotations(),
            $sformatf("ROTATIONS read %0d during job %0d, the model applied %0d by its start",
                      in_job[2], blocks, model.rotations()));
    end
  endtask

  // ==========================================================================
  // Jobs aimed at a step count
  // ==========================================================================

  // With both class matrices at zero every step skips, and steps complete
  // one every SKIP_CYCLES while the angle unit computes the next. A job
  // request discards the step in flight, so a request in the SKIP_CYCLES
  // before STEPS reaches n latches JOB_STEPS n - 1. JOB_LATENCY is the time
  // from the release of a block's last frame to the job request. STEPS read
  // over the ring is older than its stamp, so the earliest time that the
  // reads imply lies STATUS_LAG after the true one (69 to 95 cycles in this
  // bench).
  localparam int SKIP_CYCLES  = 114;
  localparam int JOB_LATENCY  = 616;
  localparam int STATUS_LAG   = 82;
  localparam int AIM_FROM     = 100;
  localparam int AIM_TO       = 30;

  // Odd job step counts tried ahead of the engine
  localparam int ODD_AHEAD      = 130;
  localparam int ODD_CANDIDATES = 16;

  // The block must hold its last frame. The frame is let go so that the job
  // request falls the given number of cycles before STEPS reaches target.
  task automatic release_before_step(input int unsigned target, input int offset);
    bit [31:0] steps;
    longint    stamp;
    longint    predicted;
    longint    release_cycle;
    realtime   deadline;
    deadline = $realtime + REST_WAIT_LIMIT;
    steps = 0;
    while (steps + AIM_FROM < target && $realtime < deadline) begin
      wait_time($realtime + REST_POLL);
      ring_read(REG_STEPS, steps);
    end
    predicted = 64'h7FFF_FFFF_FFFF_FFFF;
    while (steps + AIM_TO < target && $realtime < deadline) begin
      ring_read_stamped(REG_STEPS, steps, stamp);
      if (stamp + longint'(target - steps) * SKIP_CYCLES < predicted)
        predicted = stamp + longint'(target - steps) * SKIP_CYCLES;
    end
    predicted = predicted - STATUS_LAG;
    release_cycle = predicted - offset - JOB_LATENCY;
    check(steps < target && release_cycle > clk_cycles,
          $sformatf("bench: STEPS %0d at cycle %0d, too late to aim a job at step %0d",
                    steps, clk_cycles, target));
    while (clk_cycles < release_cycle)
      @(posedge clk);
    note($sformatf("release at cycle %0d for a job request at %0d, step %0d to complete at %0d",
                   clk_cycles, release_cycle + JOB_LATENCY, target, predicted));
  endtask

  // Whether the model writes in the last step of the allowance that a job
  // at job_steps loads. A copy of the model takes the held last frame of the
  // block and the job.
  function automatic bit writes_last_step(int unsigned job_steps);
    jackdaw_model ahead;
    int           gen_block;
    int           next_class;
    int unsigned  rotations_before;
    ahead = new model;
    gen_block = int'(gen_index / BLOCK_FRAMES);
    next_class = 0;
    if (gen_block < schedule.size() && schedule[gen_block] == 1)
      next_class = 1;
    for (int ch = 0; ch < 32; ch++)
      void'(ahead.push_sample(ch, stimulus_sample(stim_set[next_class], gen_index[31:0], ch)));
    void'(ahead.run_job(job_steps, cfg_now()));
    if (ahead.loaded_budget() == 0)
      return 1'b0;
    void'(ahead.run_steps(ahead.steps_left() - 1));
    rotations_before = ahead.rotations();
    void'(ahead.run_steps(1));
    return ahead.rotations() != rotations_before;
  endfunction

  // A job that leaves the sequencer between an even step that skipped and
  // its odd partner, whose angle is being computed. The next allowance then
  // ends on an even step whose partner is never issued, and the job is
  // aimed at an odd count whose allowance ends on a writing step in the
  // model. Every step must skip until the job, and the block must hold its
  // last frame. Returns the count aimed at.
  task automatic release_at_odd_step(output int unsigned aimed);
    bit [31:0]   steps;
    int unsigned first;
    ring_read(REG_STEPS, steps);
    first = (steps + ODD_AHEAD) | 1;
    aimed = 0;
    for (int k = 0; k < ODD_CANDIDATES && aimed == 0; k++) begin
      if (writes_last_step(first + 2 * k))
        aimed = first + 2 * k;
    end
    check(aimed != 0,
          $sformatf("bench: none of %0d odd job step counts from %0d ends its allowance on a writing step in the model",
                    ODD_CANDIDATES, first));
    if (aimed == 0)
      aimed = first;
    release_before_step(aimed + 1, SKIP_CYCLES / 2);
  endtask

  // The model runs to the end of the allowance, whose last step must write
  task automatic expect_last_step_writes(input string where);
    int unsigned rotations_before;
    void'(model.run_steps(model.steps_left() - 1));
    rotations_before = model.rotations();
    void'(model.run_steps(1));
    check(model.rotations() != rotations_before,
          $sformatf("bench: the model skips the allowance's last step %0d %s", model.steps() - 1, where));
  endtask

  // ==========================================================================
  // Rest: a job, a sample reset, a core reset, stress and rst_n in a rest
  // ==========================================================================

  // The stream stops before the end of a block, so that the engine spends
  // its allowance and rests until the block is let end.
  localparam int REST_STOP = 120;

  task automatic test_rest();
    bit [7:0]    none_addr [$];
    bit [31:0]   none_data [$];
    bit [7:0]    previous;
    bit [31:0]   status;
    bit [31:0]   steps [2];
    int unsigned rest_steps;
    int unsigned aimed;
    longint      first;
    int          polls;
    run_start(17.0e6, 1'b1);
    class_stimuli(32'h0);
    schedule = '{0, 1, 0, 1};
    stream_on = 1'b1;
    tap_leave_reset();
    configure(101, 0);

    // The init pass after a core reset loads 255 sweeps, far more than
    // block 1 takes. A write of 2 in the block is loaded at job 1.
    ring_write(REG_BUDGET, 32'hFF);
    block_stop = 0;
    core_reset_now(none_addr, none_data, shadow[REG_CONTROL][3:2]);
    check_after_core_reset();
    block_stop = BLOCK_FRAMES;
    wait_block_index(30);
    ring_write(REG_BUDGET, 32'h2);

    // Job 1 leaves the sequencer after an even skip, and its allowance of
    // two sweeps ends on an even writing step. BUDGET written inside the
    // job is loaded only at the end of job 2.
    block_stop = BLOCK_FRAMES - 1;
    wait_block_index(BLOCK_FRAMES - 1);
    release_at_odd_step(aimed);
    block_stop = BLOCK_FRAMES;
    block_with_counts(1, 1);
    check(job_steps_last == aimed,
          $sformatf("bench: job 1 latched JOB_STEPS %0d, aimed at %0d", job_steps_last, aimed));

    // Rest after job 1, and a sample reset in it, which leaves the engine
    // alone
    block_stop = REST_STOP;
    expect_last_step_writes("after job 1");
    expect_rest(1, "after job 1", rest_steps);
    restart_after_reset = 1'b0;
    first = u_ring.next_free_edge(3, 48 * 2 + SOFT_RESET_EDGES);
    soft_reset(1'b0, 1'b1, first, none_addr, none_data, shadow[REG_CONTROL][3:2]);
    check_resting(rest_steps, 1, "after a sample reset in a rest");

    // A job that arrives in a rest runs at once and latches the step count
    // of the rest, and the engine goes on from the step where it stopped
    block_stop = BLOCK_FRAMES;
    block_with_counts(2);
    check(job_steps_last == rest_steps,
          $sformatf("JOB_STEPS %0d of a job that arrived in a rest at %0d steps", job_steps_last, rest_steps));
    check_awake(1, "after job 2, which arrived in a rest");

    // Core soft reset in a rest: count and rest cleared, and the init pass
    // loads the allowance from BUDGET as the ring holds it
    block_stop = REST_STOP;
    expect_rest(2, "after job 2", rest_steps);
    block_stop = 0;
    core_reset_now(none_addr, none_data, shadow[REG_CONTROL][3:2]);
    check_after_core_reset();
    check_status(1'b0, 0, 0, "after a core reset in a rest", 0, 0);
    expect_rest(1, "after the init pass that followed a core reset in a rest", rest_steps);

    // Stress mode entered in a rest wakes the engine for the stress
    // pattern. Only a core reset leaves it, and the engine then spends its
    // allowance and rests again.
    tap_test_ctrl(8'h01, previous);
    polls = 0;
    status = 32'h0;
    while (!status[STATUS_STRESS] && polls < 6) begin
      read_status(status);
      polls++;
    end
    check(status[STATUS_STRESS] === 1'b1, "stress mode not entered from a rest");
    ring_read(REG_STEPS, steps[0]);
    check_status(1'b1, 0, 0, "in stress mode entered from a rest", 0, 1);
    wait_time($realtime + 20.0e3);
    ring_read(REG_STEPS, steps[1]);
    check(steps[0] == rest_steps && steps[1] == rest_steps,
          $sformatf("STEPS %0d, then %0d in stress mode entered from a rest at %0d", steps[0], steps[1], rest_steps));
    check_status(1'b1, 0, 0, "at the end of the stress mode", 0, 1);
    core_reset_now(none_addr, none_data, shadow[REG_CONTROL][3:2]);
    check_after_core_reset();
    check_status(1'b0, 0, 0, "after a core reset ended the stress mode", 0, 0);
    expect_rest(1, "after the core reset that ended the stress mode", rest_steps);

    // rst_n in a rest: BUDGET back to its reset value, count and rest
    // cleared, and the engine running again from step 0
    pulse_rst_n(RST_N_MIN, 1'b0);
    first_cycle_access(REG_BUDGET, "in the first cycle after rst_n in a rest");
    wait_time($realtime + 10.0e3);
    read_all_rw();
    check_status(1'b0, 0, 0, "after rst_n in a rest", 0, 0);
    check_after_core_reset();
    configure(102, 1);
    ring_write(REG_BUDGET, 32'h1);
    block_stop = BLOCK_FRAMES;
    block_with_counts(3);
    check(decisions_checked == 3, $sformatf("%0d of 3 decisions compared", decisions_checked));
  endtask

  // ==========================================================================
  // Budget: zero over long blocks, writes that wait for the job end, and
  // jobs that arrive as the allowance runs out
  // ==========================================================================

  // A job aimed at the last budgeted step. A job request discards the step
  // in flight, so JOB_STEPS is one below the allowance's end. The offset
  // aims at the middle of the last step.
  localparam int TRY_OFFSET [1] = '{50};

  // Steps beyond one sweep that a budget of 0 must reach without a rest
  localparam int BUDGET_BEYOND = 64;

  task automatic test_budget();
    bit [7:0]    none_addr [$];
    bit [31:0]   none_data [$];
    bit [31:0]   status;
    bit [31:0]   engine [$];
    int unsigned rest_steps;
    int unsigned final_steps;
    int unsigned aimed;
    int          blocks;
    int          rests;
    int          in_last_step;
    realtime     deadline;
    run_start(12.0e6, 1'b1);
    class_stimuli(32'h0);
    schedule = '{0, 1, 0, 1, 0, 1};
    stream_on = 1'b1;
    configure(111, 3);
    ring_write(REG_BUDGET, 32'h0);
    block_with_counts(1);

    // Budget 0 loaded at job 1: no rest, however long the block. A write
    // of 1 early in the block waits for the next job end. Job 1 updated no
    // class matrix, so every step of block 2 skips, and job 2 updates
    // class 0.
    wait_block_index(30);
    ring_write(REG_BUDGET, 32'h1);
    ring_write(REG_LABEL, 32'h0);
    block_stop = REST_STOP;
    deadline = $realtime + REST_WAIT_LIMIT;
    engine = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    while (engine[1] < job_steps_last + SWEEP + BUDGET_BEYOND && $realtime < deadline) begin
      wait_time($realtime + 5.0 * REST_POLL);
      read_engine(engine);
      check(!engine[0][STATUS_REST] && !engine[4][STATUS_REST] && engine[4][31:24] == 0,
            $sformatf("the engine rests with a budget of 0 (STATUS %08h, STEPS %0d, JOB_STEPS %0d)",
                      engine[4], engine[1], job_steps_last));
    end
    check(engine[1] >= job_steps_last + SWEEP + BUDGET_BEYOND,
          $sformatf("STEPS %0d with a budget of 0, expected %0d or more", engine[1], job_steps_last + SWEEP + BUDGET_BEYOND));
    note($sformatf("budget 0: %0d steps since JOB_STEPS %0d without a rest", engine[1] - job_steps_last, job_steps_last));

    // Job 2 leaves the sequencer after an even skip, and its allowance of
    // one sweep ends on an even writing step
    block_stop = BLOCK_FRAMES - 1;
    wait_block_index(BLOCK_FRAMES - 1);
    release_at_odd_step(aimed);
    block_stop = BLOCK_FRAMES;
    block_with_counts(2);
    check(job_steps_last == aimed,
          $sformatf("bench: job 2 latched JOB_STEPS %0d, aimed at %0d", job_steps_last, aimed));

    // Budget 1 from job 2 on. Writes in the rest leave it alone, and the
    // value as the block ends is the one its job loads.
    block_stop = REST_STOP;
    expect_last_step_writes("after job 2");
    expect_rest(1, "after job 2, the first with a budget of 1", rest_steps);
    ring_write(REG_BUDGET, 32'h3);
    check_resting(rest_steps, 1, "after a write of BUDGET in a rest");
    ring_write(REG_BUDGET, 32'h1);
    block_stop = BLOCK_FRAMES;
    block_with_counts(3);
    check(job_steps_last == rest_steps,
          $sformatf("JOB_STEPS %0d of a job that arrived in a rest at %0d steps", job_steps_last, rest_steps));
    check_awake(1, "after job 3, which arrived in a rest");

    // No class updates from here, and a core reset clears both class
    // matrices, so that every step skips
    wait_block_index(30);
    ring_write(REG_LABEL, 32'h3);
    block_stop = 0;
    core_reset_now(none_addr, none_data, shadow[REG_CONTROL][3:2]);
    check_after_core_reset();

    // The last frame of each block is held, and let go so that the job
    // request falls at the given offset before the allowance's end, as
    // predicted from STEPS read over the steps before it
    in_last_step = 0;
    for (int k = 0; k < $size(TRY_OFFSET); k++) begin
      block_stop = BLOCK_FRAMES - 1;
      wait_block_index(BLOCK_FRAMES - 1);
      read_status(status);
      rests = status[31:24];
      final_steps = job_steps_last + model.loaded_budget() * SWEEP;
      release_before_step(final_steps, TRY_OFFSET[k]);
      blocks = blocks_ended + 1;
      block_stop = BLOCK_FRAMES;
      block_with_counts(blocks);
      read_status(status);
      check(status[31:24] == rests || status[31:24] == rests + 1,
            $sformatf("STATUS rests %0d after job %0d, %0d before", status[31:24], blocks, rests));
      check(job_steps_last <= final_steps,
            $sformatf("JOB_STEPS %0d beyond the allowance's end at %0d", job_steps_last, final_steps));
      if (status[31:24] == rests && job_steps_last == final_steps - 1) begin
        in_last_step++;
        note($sformatf("job %0d arrived in the last budgeted step, JOB_STEPS %0d", blocks, job_steps_last));
      end else begin
        note($sformatf("job %0d missed the last budgeted step: JOB_STEPS %0d, allowance's end %0d, rests %0d",
                       blocks, job_steps_last, final_steps, status[31:24]));
      end
    end
    check(in_last_step == $size(TRY_OFFSET),
          $sformatf("bench: %0d of %0d jobs arrived in the last budgeted step", in_last_step, $size(TRY_OFFSET)));

    // The last job reloaded the allowance in full
    block_stop = REST_STOP;
    expect_rest(status[31:24] + 1, "after a job that arrived in the last budgeted step", rest_steps);
    check(decisions_checked == 3 + $size(TRY_OFFSET),
          $sformatf("%0d of %0d decisions compared", decisions_checked, 3 + $size(TRY_OFFSET)));
  endtask

  // One process a test, so that each test body stays a function of its own
  // in the simulator's generated code. Each waits for its turn in the run.
  // They share one event, because the simulator tests every distinct wait
  // in each time step.
  task automatic wait_turn(input int turn);
    while (test_turn != turn)
      @(turn_changed);
  endtask

  function automatic int turn_of(string name);
    foreach (test_list[k]) begin
      if (test_list[k] == name)
        return k;
    end
    return -1;
  endfunction

  initial begin : run_sustained
    int turn;
    #0.002;
    turn = turn_of("sustained");
    if (turn >= 0) begin
      wait_turn(turn);
      test_sustained();
      next_test();
    end
  end

  initial begin : run_virus
    int turn;
    #0.002;
    turn = turn_of("virus");
    if (turn >= 0) begin
      wait_turn(turn);
      test_virus();
      next_test();
    end
  end

  initial begin : run_registers
    int turn;
    #0.002;
    turn = turn_of("registers");
    if (turn >= 0) begin
      wait_turn(turn);
      test_registers();
      next_test();
    end
  end

  initial begin : run_tones
    int turn;
    #0.002;
    turn = turn_of("tones");
    if (turn >= 0) begin
      wait_turn(turn);
      test_tones();
      next_test();
    end
  end

  initial begin : run_config
    int turn;
    #0.002;
    turn = turn_of("config");
    if (turn >= 0) begin
      wait_turn(turn);
      test_config();
      next_test();
    end
  end

  initial begin : run_resets
    int turn;
    #0.002;
    turn = turn_of("resets");
    if (turn >= 0) begin
      wait_turn(turn);
      test_resets();
      next_test();
    end
  end

  initial begin : run_together
    int turn;
    #0.002;
    turn = turn_of("together");
    if (turn >= 0) begin
      wait_turn(turn);
      test_together();
      next_test();
    end
  end

  initial begin : run_status_hold
    int turn;
    #0.002;
    turn = turn_of("status_hold");
    if (turn >= 0) begin
      wait_turn(turn);
      test_status_hold();
      next_test();
    end
  end

  initial begin : run_handshake
    int turn;
    #0.002;
    turn = turn_of("handshake");
    if (turn >= 0) begin
      wait_turn(turn);
      test_handshake();
      next_test();
    end
  end

  initial begin : run_overflow
    int turn;
    #0.002;
    turn = turn_of("overflow");
    if (turn >= 0) begin
      wait_turn(turn);
      test_overflow();
      next_test();
    end
  end

  initial begin : run_stress
    int turn;
    #0.002;
    turn = turn_of("stress");
    if (turn >= 0) begin
      wait_turn(turn);
      test_stress();
      next_test();
    end
  end

  initial begin : run_skips
    int turn;
    #0.002;
    turn = turn_of("skips");
    if (turn >= 0) begin
      wait_turn(turn);
      test_skips();
      next_test();
    end
  end

  initial begin : run_correction
    int turn;
    #0.002;
    turn = turn_of("correction");
    if (turn >= 0) begin
      wait_turn(turn);
      test_correction();
      next_test();
    end
  end

  initial begin : run_rest
    int turn;
    #0.002;
    turn = turn_of("rest");
    if (turn >= 0) begin
      wait_turn(turn);
      test_rest();
      next_test();
    end
  end

  initial begin : run_budget
    int turn;
    #0.002;
    turn = turn_of("budget");
    if (turn >= 0) begin
      wait_turn(turn);
      test_budget();
      next_test();
    end
  end

  initial begin : run_unknown
    #0.002;
    foreach (test_list[k]) begin
      case (test_list[k])
        "sustained", "virus", "registers", "tones", "config", "resets", "together",
        "status_hold", "handshake", "overflow", "stress", "skips", "correction", "rest",
        "budget" : ;
        default : begin
          run_start(1000.0, 1'b0);
          fail($sformatf("unknown test %s", test_list[k]));
          finish_run();
        end
      endcase
    end
  end

endmodule
