// ============================================================================
// ring_host.sv   register ring host model
// ============================================================================

`timescale 1ns/1ps

module ring_host (
  input  logic   ring_clk,
  input  logic   ring_dout,
  input  logic   active,
  input  longint clk_stamp,
  output logic   ring_din
);

  localparam int FRAME_BITS = 48;
  localparam int LATENCY    = 16;

  longint    edge_count;
  bit        busy;
  int        errors;

  // Frames seen on ring_dout, with the edge that sampled their start bit
  bit [47:0] seen_frame [$];
  longint    seen_start [$];

  // Start edges at which returned frames are due
  longint    due_start [$];

  bit [47:0] collect;
  int        collect_count;
  longint    collect_start;

  initial begin
    ring_din = 1'b0;
    edge_count = 0;
    busy = 1'b0;
    errors = 0;
    collect_count = 0;
  end

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %0.1f ns ring: %s", $realtime, text);
  endfunction

  // Returned frames are forgotten when the ring domain is reset
  function automatic void flush();
    seen_frame.delete();
    seen_start.delete();
    due_start.delete();
    collect_count = 0;
  endfunction

  // ==========================================================================
  // ring_dout monitor
  // ==========================================================================

  always @(posedge ring_clk) begin
    edge_count = edge_count + 1;
    if (!active) begin
      collect_count = 0;
    end else if ($isunknown(ring_dout)) begin
      fail("ring_dout is unknown");
    end else if (collect_count > 0) begin
      collect = {collect[46:0], ring_dout};
      collect_count = collect_count + 1;
      if (collect_count == FRAME_BITS) begin
        seen_frame.push_back(collect);
        seen_start.push_back(collect_start);
        collect_count = 0;
      end
    end else if (ring_dout) begin
      collect = 48'h1;
      collect_count = 1;
      collect_start = edge_count;
      if (!is_due(edge_count))
        fail($sformatf("frame on ring_dout at edge %0d that no host frame explains", edge_count));
    end
  end

  function automatic bit is_due(longint start);
    int index;
    index = -1;
    foreach (due_start[k]) begin
      if (due_start[k] == start)
        index = k;
    end
    if (index < 0)
      return 1'b0;
    due_start.delete(index);
    return 1'b1;
  endfunction

  // ==========================================================================
  // Transfers
  // ==========================================================================

  // Edge spans claimed by planned bursts, and the span being driven
  longint    claim_from [$];
  longint    claim_to [$];
  longint    driving_to;

  function automatic bit span_free(longint first, longint last);
    if (busy && first <= driving_to)
      return 1'b0;
    foreach (claim_from[k]) begin
      if (first <= claim_to[k] && last >= claim_from[k])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Earliest start edge, at least lead edges ahead, for frames that need
  // length edges
  function automatic longint next_free_edge(longint lead, longint length);
    longint first;
    first = edge_count + lead;
    while (!span_free(first, first + length))
      first++;
    return first;
  endfunction

  function automatic void release_claim(longint first);
    int index;
    index = -1;
    foreach (claim_from[k]) begin
      if (claim_from[k] == first)
        index = k;
    end
    if (index >= 0) begin
      claim_from.delete(index);
      claim_to.delete(index);
    end
  endfunction

  // Claims the edges of planned frames as soon as they are asked for, so
  // that no unplanned frame takes them
  function automatic void claim(longint first, longint last);
    if (first < edge_count + 1 || !span_free(first, last))
      fail($sformatf("frames planned for edges %0d to %0d collide or come too late (now %0d)",
                     first, last, edge_count));
    claim_from.push_back(first);
    claim_to.push_back(last);
  endfunction

  // Drives the frames in order. A frame with a start edge given goes at that
  // edge (its span claimed beforehand), any other one right after the frame
  // before it, or for the first at the first free edge. Returns, per frame,
  // the frame that came back on ring_dout and the core clock count at the
  // edge that sampled its last address bit, and the time of the last bit.
  task automatic burst(input bit [47:0] frames [$], input longint edges [$],
                       input bit expect_return,
                       output bit [47:0] returned [$], output longint stamps [$],
                       output realtime last_bit_time);
    longint length;
    longint first_edge;
    longint start;
    longint starts [$];
    bit     found;
    bit     taken;
    int     index;
    returned.delete();
    stamps.delete();
    length = FRAME_BITS * frames.size();

    if (edges[0] > 0) begin
      while (edge_count < edges[0] - 1) begin
        @(posedge ring_clk);
        #1;
      end
      release_claim(edges[0]);
      if (busy)
        fail($sformatf("ring busy at the planned edge %0d", edges[0]));
      while (busy)
        @(posedge ring_clk);
      busy = 1'b1;
    end else begin
      taken = 1'b0;
      while (!taken) begin
        @(posedge ring_clk);
        #1;
        if ((active || !expect_return) && !busy && span_free(edge_count + 1, edge_count + 1 + length)) begin
          busy = 1'b1;
          taken = 1'b1;
        end
      end
    end
    first_edge = edge_count + 1;
    driving_to = first_edge + length;
    foreach (edges[k]) begin
      if (k > 0 && edges[k] > driving_to)
        driving_to = edges[k] + FRAME_BITS;
    end
    @(negedge ring_clk);

    foreach (frames[k]) begin
      if (k > 0 && edges[k] > 0) begin
        release_claim(edges[k]);
        while (edge_count + 1 < edges[k]) begin
          ring_din = 1'b0;
          @(posedge ring_clk);
          @(negedge ring_clk);
        end
      end
      starts.push_back(edge_count + 1);
      due_start.push_back(edge_count + 1 + LATENCY);
      for (int i = FRAME_BITS - 1; i >= 0; i--) begin
        ring_din = frames[k][i];
        @(posedge ring_clk);
        if (i == 32)
          stamps.push_back(clk_stamp);
        if (i == 0)
          last_bit_time = $realtime;
        @(negedge ring_clk);
      end
    end
    ring_din = 1'b0;
    busy = 1'b0;

    if (!expect_return)
      return;

    // Returned frames
    foreach (frames[k]) begin
      start = starts[k] + LATENCY;
      found = 1'b0;
      while (!found) begin
        index = -1;
        foreach (seen_start[m]) begin
          if (seen_start[m] == start)
            index = m;
        end
        if (index >= 0) begin
          returned.push_back(seen_frame[index]);
          seen_frame.delete(index);
          seen_start.delete(index);
          found = 1'b1;
        end else if (edge_count > start + FRAME_BITS + 2) begin
          fail($sformatf("no frame returned %0d edges after the one started at edge %0d",
                         LATENCY, starts[k]));
          returned.push_back(48'h0);
          found = 1'b1;
        end else begin
          @(posedge ring_clk);
          #1;
        end
      end
    end
  endtask

endmodule
