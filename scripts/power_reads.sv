// ============================================================================
// power_reads.sv   macro accesses and operand use over a window
// ============================================================================

`timescale 1ns/1ps

module power_reads;

  localparam int LANES = 3;

  real   from_ns;
  real   to_ns;
  bit    counting;

  initial begin
    if (!$value$plusargs("activity_from_ns=%f", from_ns) ||
        !$value$plusargs("activity_to_ns=%f", to_ns))
      $fatal(1, "power_reads: +activity_from_ns and +activity_to_ns are needed");
    if (jackdaw_tb.dut.u_core.u_rot.LANES != LANES)
      $fatal(1, "power_reads: the design has %0d lanes, the monitor %0d",
             jackdaw_tb.dut.u_core.u_rot.LANES, LANES);
    #(from_ns);
    counting = 1'b1;
    #(to_ns - from_ns);
    counting = 1'b0;
    report();
  end

  // ==========================================================================
  // Accesses of each macro
  // ==========================================================================

  // Macros 0 to 7 hold the class matrices and 8 and 9 the eigenvectors, 10
  // is the Goertzel state
  localparam int MACROS = 11;

  logic [MACROS-1:0] enable;
  logic [MACROS-1:0] write;
  logic [MACROS-1:0] read;
  logic [MACROS-1:0] capture;

  longint cycles;
  longint reads        [MACROS];
  longint writes       [MACROS];
  longint captures     [MACROS];
  longint used_reads   [MACROS];
  longint used_fields  [MACROS];
  bit     open_read    [MACROS];
  logic [3:0] taken    [MACROS];

  for (genvar m = 0; m < 8; m++) begin : g_class_macro
    assign enable[m]  = jackdaw_tb.dut.u_core.u_rot.u_cov[m].u_mem.u_sram.men;
    assign write[m]   = jackdaw_tb.dut.u_core.u_rot.u_cov[m].u_mem.u_sram.wen;
    assign read[m]    = jackdaw_tb.dut.u_core.u_rot.u_cov[m].u_mem.u_sram.ren;
    assign capture[m] = jackdaw_tb.dut.u_core.u_rot.u_cov[m].u_mem.rd_q;
  end

  for (genvar m = 0; m < 2; m++) begin : g_vector_macro
    assign enable[8 + m]  = jackdaw_tb.dut.u_core.u_rot.u_vec[m].u_mem.u_sram.men;
    assign write[8 + m]   = jackdaw_tb.dut.u_core.u_rot.u_vec[m].u_mem.u_sram.wen;
    assign read[8 + m]    = jackdaw_tb.dut.u_core.u_rot.u_vec[m].u_mem.u_sram.ren;
    assign capture[8 + m] = jackdaw_tb.dut.u_core.u_rot.u_vec[m].u_mem.rd_q;
  end

  assign enable[10]  = jackdaw_tb.dut.u_core.u_gtz.u_gtz_state.men;
  assign write[10]   = jackdaw_tb.dut.u_core.u_gtz.u_gtz_state.wen;
  assign read[10]    = jackdaw_tb.dut.u_core.u_gtz.u_gtz_state.ren;
  assign capture[10] = 1'b0;

  // ==========================================================================
  // Fields taken from the read registers
  // ==========================================================================

  // Each consumer below samples the read register at the coming edge. A
  // field is a 32-bit entry of a class word or a 16-bit band entry of an
  // eigenvector word.
  function automatic logic [3:0] fields_taken(int m);
    logic [3:0] fields;
    int         group;
    int         half;
    fields = '0;

    // Class words into the lanes, the angle unit and the diagonal stream
    if (m < 8) begin
      group = m % 4;
      half  = m / 4;
      for (int l = 0; l < LANES; l++) begin
        if (lane_takes_word(l) && jackdaw_tb.dut.u_core.u_rot.group_half == half) begin
          for (int c = 0; c < 2; c++) begin
            if (jackdaw_tb.dut.u_core.u_rot.plan_load_sel[l][2 * group + c] ||
                jackdaw_tb.dut.u_core.u_rot.job_load_sel[l][2 * group + c]) begin
              fields[column_upper(group, c)] = 1'b1;
            end
          end
        end
      end
      if (jackdaw_tb.dut.u_core.u_rot.u_cordic.sum_en &&
          jackdaw_tb.dut.u_core.u_rot.fetch_band == m / 2) begin
        fields[jackdaw_tb.dut.u_core.u_rot.u_cordic.rd_half] = 1'b1;
      end
      if (jackdaw_tb.dut.u_core.u_rot.u_job.out_valid[2] &&
          jackdaw_tb.dut.u_core.u_rot.u_job.kind == jackdaw_tb.dut.u_core.u_rot.u_job.KIND_DIAG &&
          jackdaw_tb.dut.u_core.u_rot.group_half == half &&
          group / 2 == jackdaw_tb.dut.u_core.u_rot.u_job.band[0]) begin
        fields[jackdaw_tb.dut.u_core.u_rot.u_job.out_count[0]] = 1'b1;
      end
    end

    // Eigenvector words into the lanes, the Gram unit and the V stream
    if (m == 8 || m == 9) begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_takes_field(l)) begin
          for (int k = 0; k < 2; k++) begin
            if (jackdaw_tb.dut.u_core.u_rot.plan_load_sel[l][8 + 2 * (m - 8) + k]) begin
              fields[2 * jackdaw_tb.dut.u_core.u_rot.plan_half + k] = 1'b1;
            end
          end
        end
      end
      if (jackdaw_tb.dut.u_core.u_rot.u_gram.flight[m - 8][2]) begin
        fields[jackdaw_tb.dut.u_core.u_rot.u_gram.at_band] = 1'b1;
      end
      if (jackdaw_tb.dut.u_core.u_rot.u_job.out_valid[2] &&
          jackdaw_tb.dut.u_core.u_rot.u_job.kind == jackdaw_tb.dut.u_core.u_rot.u_job.KIND_V) begin
        fields[jackdaw_tb.dut.u_core.u_rot.u_job.band] = 1'b1;
      end
    end
    return fields;
  endfunction

  function automatic int column_upper(int group, int c);
    if (jackdaw_tb.dut.u_core.u_rot.column_fixed[group]) begin
      return c;
    end
    return jackdaw_tb.dut.u_core.u_rot.column_half[group];
  endfunction

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES-1:0] word_a;
  logic [LANES-1:0] word_b;
  logic [LANES-1:0] field_load;
  logic [LANES-1:0] product_taken;
  logic [LANES-1:0][67:0] operands;

  // A lane takes a class word when a register loads from its word input,
  // which no row, factor or stress value overrides
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic own_word;

    assign own_word = !jackdaw_tb.dut.u_core.u_rot.stress &&
                      !jackdaw_tb.dut.u_core.u_rot.job_load_h[l] &&
                      !(l == 0 && jackdaw_tb.dut.u_core.u_rot.job_load_row);
    assign word_a[l] = own_word &&
                       jackdaw_tb.dut.u_core.u_rot.g_lane[l].u_lane.load_a &&
                       !jackdaw_tb.dut.u_core.u_rot.g_lane[l].u_lane.field_a;
    assign word_b[l] = own_word &&
                       jackdaw_tb.dut.u_core.u_rot.g_lane[l].u_lane.load_b &&
                       !jackdaw_tb.dut.u_core.u_rot.g_lane[l].u_lane.field_b;
    assign field_load[l] = jackdaw_tb.dut.u_core.u_rot.g_lane[l].u_lane.field_a ||
                           jackdaw_tb.dut.u_core.u_rot.g_lane[l].u_lane.field_b;
    assign product_taken[l] = jackdaw_tb.dut.u_core.u_rot.g_lane[l].u_lane.set_q;
    assign operands[l] = {jackdaw_tb.dut.u_core.u_rot.g_lane[l].u_lane.mul_xa,
                          jackdaw_tb.dut.u_core.u_rot.g_lane[l].u_lane.mul_xb,
                          jackdaw_tb.dut.u_core.u_rot.g_lane[l].u_lane.mul_ya,
                          jackdaw_tb.dut.u_core.u_rot.g_lane[l].u_lane.mul_yb};
  end

  function automatic bit lane_takes_word(int l);
    return word_a[l] || word_b[l];
  endfunction

  function automatic bit lane_takes_field(int l);
    return field_load[l];
  endfunction

  // Operand bits that change into each lane's multiplier, and those whose
  // product the first stage register does not take at the next edge
  longint operand_changes [LANES];
  longint operand_dropped [LANES];
  longint operand_cycles  [LANES];
  longint dropped_cycles  [LANES];
  logic [LANES-1:0][67:0] last_operands;

  // ==========================================================================
  // Counting
  // ==========================================================================

  // Values settle after the rising edge, so they are sampled at the falling
  // edge for the rising edge that follows
  always @(negedge jackdaw_tb.dut.u_core.clk) begin
    if (counting) begin
      cycles++;
      for (int m = 0; m < MACROS; m++) begin
        if (enable[m] && read[m] && !write[m]) begin
          reads[m]++;
        end
        if (enable[m] && write[m]) begin
          writes[m]++;
        end
        if (m < 10) begin
          if (open_read[m]) begin
            taken[m] |= fields_taken(m);
          end
          if (capture[m]) begin
            close_read(m);
            open_read[m] = 1'b1;
            taken[m]     = '0;
            captures[m]++;
          end
        end
      end
      for (int l = 0; l < LANES; l++) begin
        int changed;
        changed = $countones(operands[l] ^ last_operands[l]);
        if (changed > 0) begin
          operand_cycles[l]++;
          operand_changes[l] += changed;
          if (!product_taken[l]) begin
            dropped_cycles[l]++;
            operand_dropped[l] += changed;
          end
        end
      end
    end
    last_operands = operands;
  end

  function automatic void close_read(int m);
    if (open_read[m]) begin
      if (taken[m] != '0) begin
        used_reads[m]++;
      end
      used_fields[m] += $countones(taken[m]);
    end
    open_read[m] = 1'b0;
  endfunction

  // ==========================================================================
  // Report
  // ==========================================================================

  function automatic string macro_name(int m);
    if (m < 8) begin
      return $sformatf("u_core.u_rot.u_cov[%0d]", m);
    end
    if (m < 10) begin
      return $sformatf("u_core.u_rot.u_vec[%0d]", m - 8);
    end
    return "u_core.u_gtz.u_gtz_state";
  endfunction

  function automatic void report();
    $display("POWER_READS cycles %0d from %.1f to %.1f ns", cycles, from_ns, to_ns);
    for (int m = 0; m < MACROS; m++) begin
      int fields;
      fields = (m < 8) ? 2 : 4;
      if (m < 10) begin
        close_read(m);
        $display("POWER_READS macro %s reads %0d writes %0d captured %0d used %0d fields %0d of %0d",
                 macro_name(m), reads[m], writes[m], captures[m], used_reads[m], used_fields[m],
                 fields * captures[m]);
      end else begin
        $display("POWER_READS macro %s reads %0d writes %0d", macro_name(m), reads[m], writes[m]);
      end
    end
    for (int l = 0; l < LANES; l++) begin
      $display("POWER_READS lane %0d operand cycles %0d dropped %0d bits %0d dropped %0d",
               l, operand_cycles[l], dropped_cycles[l], operand_changes[l], operand_dropped[l]);
    end
  endfunction

endmodule
