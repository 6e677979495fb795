// ============================================================================
// rate_monitor.sv   core cycles of each kind over whole blocks
// ============================================================================

`timescale 1ns/1ps

module rate_monitor;

  // A cycle is of exactly one kind, the first that applies:
  //   job         the block-end job runs
  //   frame       a frame is received or its samples are in the Goertzel bank
  //   frame_rest  the same while the engine rests
  //   rest        the engine rests
  //   work        the engine works
  // The measurement runs from the start of job number +skip_jobs to that of
  // job number skip_jobs + blocks, so it holds whole block periods.
  typedef enum int {JOB, FRAME, FRAME_REST, REST, WORK, KINDS} kind_t;

  string kind_name [KINDS] = '{"job", "frame", "frame_rest", "rest", "work"};

  int skip_jobs;
  int blocks;
  int tile_cycles;

  initial begin
    if (!$value$plusargs("skip_jobs=%d", skip_jobs))
      skip_jobs = 2;
    if (!$value$plusargs("blocks=%d", blocks))
      blocks = 2;
    if (!$value$plusargs("tile_cycles=%d", tile_cycles))
      tile_cycles = 4096;
  end

  // ==========================================================================
  // State of the core
  // ==========================================================================

  wire        clk        = rate_workload.dut.u_core.clk;
  wire        job_busy   = rate_workload.dut.u_core.job_busy;
  wire        init_busy  = rate_workload.dut.u_core.init_busy;
  wire        stress     = rate_workload.dut.u_core.stress;
  wire [31:0] steps      = rate_workload.dut.u_core.steps;
  wire [31:0] rotations  = rate_workload.dut.u_core.rotations;
  wire        in_frame   = !rate_workload.dut.u_core.u_smp_rx.byte_count[6] ||
                           rate_workload.dut.u_core.u_smp_rx.fifo_valid ||
                           rate_workload.dut.u_core.u_gtz.busy;

  // The rest state, where the design has one
`ifdef RATE_REST
  wire        resting    = rate_workload.dut.`RATE_REST;
`else
  wire        resting    = 1'b0;
`endif

  function automatic kind_t kind_now();
    if (job_busy)
      return JOB;
    if (in_frame)
      return resting ? FRAME_REST : FRAME;
    return resting ? REST : WORK;
  endfunction

  // ==========================================================================
  // Counting
  // ==========================================================================

  int      jobs;
  bit      measuring;
  bit      last_job_busy;
  realtime cycle_start;
  realtime measure_from;
  longint  cycles;
  longint  kind_cycles    [KINDS];
  longint  kind_steps     [KINDS];
  longint  kind_rotations [KINDS];
  bit [31:0] last_steps;
  bit [31:0] last_rotations;
  longint  still_cycles;
  longint  rest_cycles;

  localparam int STILL_LIMIT = 4096;

  // Segments of the short kinds
  kind_t   segment_kind;
  bit      segment_open;
  realtime segment_from;
  longint  segment_cycles;
  longint  segment_steps;
  longint  segment_rotations;

  // Tiles of tile_cycles cycles from the start of the measurement
  realtime tile_from;
  longint  tile_count   [KINDS];
  longint  tile_rotations;
  longint  tile_index;

  always @(posedge clk)
    cycle_start = $realtime;

  // Values settle after the rising edge, so they are read at the falling edge
  always @(negedge clk) begin
    kind_t kind;
    int    step_delta;
    int    rotation_delta;
    kind = kind_now();
    step_delta = steps - last_steps;
    rotation_delta = rotations - last_rotations;
    last_steps = steps;
    last_rotations = rotations;

    if (job_busy && !last_job_busy) begin
      if (measuring && jobs == skip_jobs + blocks)
        finish_measure();
      else if (jobs == skip_jobs)
        start_measure();
      $display("RATE job %0d starts at %0.1f ns", jobs, cycle_start);
      jobs++;
    end
    last_job_busy = job_busy;

    // A working engine completes a step every few hundred cycles, so a long
    // stretch without one outside a job is a rest that the design was not
    // asked to show, and a step during a rest is a flag that lies
    if (step_delta != 0 || job_busy || resting)
      still_cycles = 0;
    else
      still_cycles++;
    rest_cycles = resting ? rest_cycles + 1 : 0;

    if (measuring) begin
      if (still_cycles == STILL_LIMIT)
        $display("RATE FAIL: no step for %0d cycles outside a job at %0.1f ns, and no rest flag", STILL_LIMIT,
                 cycle_start);
      if (rest_cycles > 2 && step_delta != 0)
        $display("RATE FAIL: a step completes at %0.1f ns while the rest flag is set", cycle_start);
      if (init_busy || stress)
        $display("RATE FAIL: %s at %0.1f ns inside the measurement", init_busy ? "init pass" : "stress mode",
                 cycle_start);
      cycles++;
      kind_cycles[kind]++;
      kind_steps[kind] += step_delta;
      kind_rotations[kind] += rotation_delta;

      if (segment_open && kind != segment_kind)
        close_segment(cycle_start);
      if (!segment_open && kind inside {JOB, FRAME, FRAME_REST}) begin
        segment_open = 1'b1;
        segment_kind = kind;
        segment_from = cycle_start;
        segment_cycles = 0;
        segment_steps = 0;
        segment_rotations = 0;
      end
      if (segment_open) begin
        segment_cycles++;
        segment_steps += step_delta;
        segment_rotations += rotation_delta;
      end

      if (tile_index == tile_cycles) begin
        close_tile(cycle_start);
        tile_from = cycle_start;
      end
      tile_count[kind]++;
      tile_index++;
      if (kind == WORK)
        tile_rotations += rotation_delta;
    end
  end

  // ==========================================================================
  // Saved states
  // ==========================================================================

  // The RTL's state is saved every +save_every_ns through the measurement,
  // at the first quiet time of the clocks from each step on, so that the
  // netlist can run any window from the last state ahead of it
  real save_every_ns;

  initial begin : saves
    longint next;
    longint t;
    string  file;
    if (!$value$plusargs("save_every_ns=%f", save_every_ns))
      save_every_ns = 0.0;
    if (save_every_ns > 0.0) begin
      wait (measuring);
      next = rate_workload.now_ps();
      forever begin
        t = next;
        while (!rate_workload.quiet(t))
          t += 500;
        rate_workload.wait_until_ps(t);
        file = $sformatf("state_%0d.state", t);
        rate_workload.state.save(file, t);
        $display("RATE state %0d %s", t, file);
        next = next + longint'(save_every_ns * 1000.0);
      end
    end
  end

  function automatic void start_measure();
    measuring = 1'b1;
    measure_from = cycle_start;
    tile_from = cycle_start;
    tile_index = 0;
    tile_rotations = 0;
    foreach (tile_count[k])
      tile_count[k] = 0;
  endfunction

  function automatic void close_segment(realtime to);
    $display("RATE segment %s %0.1f %0.1f %0d %0d %0d", kind_name[segment_kind], segment_from, to,
             segment_cycles, segment_steps, segment_rotations);
    segment_open = 1'b0;
  endfunction

  function automatic void close_tile(realtime to);
    $display("RATE tile %0.1f %0.1f %0d %0d %0d %0d %0d %0d", tile_from, to, tile_count[JOB], tile_count[FRAME],
             tile_count[FRAME_REST], tile_count[REST], tile_count[WORK], tile_rotations);
    foreach (tile_count[k])
      tile_count[k] = 0;
    tile_rotations = 0;
    tile_index = 0;
  endfunction

  function automatic void finish_measure();
    if (segment_open)
      close_segment(cycle_start);
    if (tile_index > 0)
      close_tile(cycle_start);
    for (int k = 0; k < KINDS; k++)
      $display("RATE kind %s cycles %0d steps %0d rotations %0d", kind_name[k], kind_cycles[k], kind_steps[k],
               kind_rotations[k]);
    $display("RATE measured %0.1f %0.1f cycles %0d blocks %0d", measure_from, cycle_start, cycles, blocks);
    $finish;
  endfunction

endmodule
