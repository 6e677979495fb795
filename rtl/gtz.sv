// ============================================================================
// gtz.sv   Goertzel bank with double-buffered state macro
// ============================================================================

module gtz (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        fifo_valid,
  input  logic [20:0] fifo_data,
  output logic        fifo_ready,
  input  logic        job_busy,
  input  logic        stress,
  output logic        block_done,
  output logic        overrun,
  input  logic        x_start,
  input  logic [1:0]  x_band,
  output logic        x_valid,
  output logic [4:0]  x_chan,
  output logic [15:0] x_i,
  output logic [15:0] x_q
);

  // Unit clock

  // Registers that load in every cycle take gclk_held, which is gclk_unit
  // under another name. The gate stops them only once they have settled.
  logic unit_en;
  logic gclk_unit;
  logic gclk_held;

  // Band constants

  // Returns the low or high byte of C (Q2.14) or S (Q1.15) of a band.
  function automatic logic [7:0] constant_byte(
    input logic [1:0] band,
    input logic       use_sine,
    input logic       high
  );
    logic [14:0] value;
    case ({use_sine, band})
      3'd0:    value = 15'd32729;
      3'd1:    value = 15'd32610;
      3'd2:    value = 15'd32138;
      3'd3:    value = 15'd30274;
      3'd4:    value = 15'd1608;
      3'd5:    value = 15'd3212;
      3'd6:    value = 15'd6393;
      default: value = 15'd12540;
    endcase
    if (high) begin
      constant_byte = {1'b0, value[14:8]};
    end else begin
      constant_byte = value[7:0];
    end
  endfunction

  // Operation sequencer

  // The multiplier is 24 x 8 bits and takes two cycles a product. A sample
  // reads bands 0 to 3 in every second slot from slot 0 and writes each
  // band five slots after its read, so it occupies 12 slots. An x read
  // needs two products and occupies 4 slots.
  logic        busy;
  logic        op_x;
  logic [3:0]  step;
  logic        last_step;
  logic        can_start;
  logic        start_sample;
  logic        start_x;
  logic [4:0]  sample_chan;
  logic [15:0] sample_data;
  logic [6:0]  block_index;
  logic        work_buf;
  logic        x_pending;
  logic [4:0]  x_read_chan;
  logic [1:0]  x_read_band;
  logic        read_slot;

  assign last_step = op_x ? step == 4'd3 : step == 4'd11;
  assign can_start = !busy || last_step;
  assign start_sample = can_start && fifo_valid;
  assign start_x = can_start && !fifo_valid && x_pending;
  assign fifo_ready = start_sample;
  assign read_slot = busy && (op_x ? step == 4'd0 : !step[0] && !step[3]);

  always_ff @(posedge gclk_unit or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      op_x <= 1'b0;
      step <= 4'd0;
    end else if (start_sample || start_x) begin
      busy <= 1'b1;
      op_x <= start_x;
      step <= 4'd0;
    end else if (busy && last_step) begin
      busy <= 1'b0;
    end else if (busy) begin
      step <= step + 4'd1;
    end
  end

  logic gclk_sample;

  clock_gate u_gate_sample (
    .clk     (gclk_unit),
    .en      (start_sample),
    .test_en (scan_en),
    .gclk    (gclk_sample)
  );

  always_ff @(posedge gclk_sample) begin
    sample_chan <= fifo_data[20:16];
    sample_data <= fifo_data[15:0];
  end

  // Block index and buffer swap

  logic sample_end;
  logic block_end;

  assign sample_end = busy && !op_x && step == 4'd11;
  assign block_end = sample_end && sample_chan == 5'd31 && block_index == 7'd127;

  always_ff @(posedge gclk_unit or negedge rst_n) begin
    if (!rst_n) begin
      block_index <= 7'd0;
      work_buf <= 1'b0;
      block_done <= 1'b0;
      overrun <= 1'b0;
    end else begin
      block_done <= block_end && !job_busy && !stress;
      overrun <= block_end && (job_busy || stress);
      if (sample_end && sample_chan == 5'd31) begin
        block_index <= block_index + 7'd1;
      end
      if (block_end && !job_busy && !stress) begin
        work_buf <= !work_buf;
      end
    end
  end

  // x read requests

  always_ff @(posedge gclk_unit or negedge rst_n) begin
    if (!rst_n) begin
      x_pending <= 1'b0;
      x_read_chan <= 5'd0;
      x_read_band <= 2'd0;
    end else if (x_start) begin
      x_pending <= 1'b1;
      x_read_chan <= 5'd0;
      x_read_band <= x_band;
    end else if (busy && op_x && step == 4'd0) begin
      x_read_chan <= x_read_chan + 5'd1;
      if (x_read_chan == 5'd31) begin
        x_pending <= 1'b0;
      end
    end
  end

  // Read tags

  // A tag follows each read from its port slot through the macro, the low
  // and high multiplier cycles and the second stage. An x read then runs
  // its sine product, marked by the sine tags.
  logic       first_index;
  logic       tag_issue_valid;
  logic       tag_issue_x;
  logic       tag_issue_zero;
  logic [1:0] tag_issue_band;
  logic       tag_macro_valid;
  logic       tag_macro_x;
  logic       tag_macro_zero;
  logic [1:0] tag_macro_band;
  logic       tag_low_valid;
  logic       tag_low_x;
  logic       tag_low_zero;
  logic [1:0] tag_low_band;
  logic       tag_high_valid;
  logic       tag_high_x;
  logic [1:0] tag_high_band;
  logic       tag_sum_valid;
  logic       tag_sum_x;
  logic [1:0] tag_sum_band;
  logic       tag_sine_high;
  logic       tag_sine_sum;

  assign first_index = block_index == 7'd0;

  // Valid bits
  always_ff @(posedge gclk_unit or negedge rst_n) begin
    if (!rst_n) begin
      tag_issue_valid <= 1'b0;
      tag_macro_valid <= 1'b0;
      tag_low_valid <= 1'b0;
      tag_high_valid <= 1'b0;
      tag_sum_valid <= 1'b0;
      tag_sine_high <= 1'b0;
      tag_sine_sum <= 1'b0;
    end else begin
      tag_issue_valid <= read_slot;
      tag_macro_valid <= tag_issue_valid;
      tag_low_valid <= tag_macro_valid;
      tag_high_valid <= tag_low_valid;
      tag_sum_valid <= tag_high_valid;
      tag_sine_high <= tag_sum_valid && tag_sum_x;
      tag_sine_sum <= tag_sine_high;
    end
  end

  // Tag fields
  logic       tag_issue_x_next;
  logic       tag_issue_zero_next;
  logic [1:0] tag_issue_band_next;
  logic       tag_macro_x_next;
  logic       tag_macro_zero_next;
  logic [1:0] tag_macro_band_next;
  logic       tag_low_x_next;
  logic       tag_low_zero_next;
  logic [1:0] tag_low_band_next;
  logic       tag_high_x_next;
  logic [1:0] tag_high_band_next;
  logic       tag_sum_x_next;
  logic [1:0] tag_sum_band_next;

  always_comb begin
    tag_issue_x_next = op_x;
    tag_issue_zero_next = !op_x && first_index;
    tag_issue_band_next = op_x ? x_read_band : step[2:1];
    tag_macro_x_next = tag_issue_x;
    tag_macro_zero_next = tag_issue_zero;
    tag_macro_band_next = tag_issue_band;
    tag_low_x_next = tag_macro_x;
    tag_low_zero_next = tag_macro_zero;
    tag_low_band_next = tag_macro_band;
    tag_high_x_next = tag_low_x;
    tag_high_band_next = tag_low_band;
    tag_sum_x_next = tag_high_x;
    tag_sum_band_next = tag_high_band;
  end

  always_ff @(posedge gclk_held or negedge rst_n) begin
    if (!rst_n) begin
      tag_issue_x <= 1'b0;
      tag_issue_zero <= 1'b0;
      tag_issue_band <= 2'd0;
      tag_macro_x <= 1'b0;
      tag_macro_zero <= 1'b0;
      tag_macro_band <= 2'd0;
      tag_low_x <= 1'b0;
      tag_low_zero <= 1'b0;
      tag_low_band <= 2'd0;
      tag_high_x <= 1'b0;
      tag_high_band <= 2'd0;
      tag_sum_x <= 1'b0;
      tag_sum_band <= 2'd0;
    end else begin
      tag_issue_x <= tag_issue_x_next;
      tag_issue_zero <= tag_issue_zero_next;
      tag_issue_band <= tag_issue_band_next;
      tag_macro_x <= tag_macro_x_next;
      tag_macro_zero <= tag_macro_zero_next;
      tag_macro_band <= tag_macro_band_next;
      tag_low_x <= tag_low_x_next;
      tag_low_zero <= tag_low_zero_next;
      tag_low_band <= tag_low_band_next;
      tag_high_x <= tag_high_x_next;
      tag_high_band <= tag_high_band_next;
      tag_sum_x <= tag_sum_x_next;
      tag_sum_band <= tag_sum_band_next;
    end
  end

  // Macro port registers

  logic               sample_write;
  logic               mem_men;
  logic               mem_wen;
  logic               mem_ren;
  logic [7:0]         mem_addr;
  logic [47:0]        mem_din;
  logic [47:0]        mem_dout;
  logic [47:0]        read_data;
  logic signed [26:0] stage2_sum;
  logic signed [23:0] held_state;

  assign sample_write = tag_sum_valid && !tag_sum_x;

  always_ff @(posedge gclk_unit or negedge rst_n) begin
    if (!rst_n) begin
      mem_men <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
    end else begin
      mem_men <= sample_write || (read_slot && !(first_index && !op_x));
      mem_wen <= sample_write;
      mem_ren <= read_slot;
    end
  end

  logic [7:0]  mem_addr_next;
  logic [47:0] mem_din_next;

  always_comb begin
    if (sample_write) begin
      mem_addr_next = {work_buf, sample_chan, tag_sum_band};
    end else if (op_x) begin
      mem_addr_next = {!work_buf, x_read_chan, x_read_band};
    end else begin
      mem_addr_next = {work_buf, sample_chan, step[2:1]};
    end
    mem_din_next = {held_state, stage2_sum[23:0]};
  end

  always_ff @(posedge gclk_held) begin
    mem_addr <= mem_addr_next;
    mem_din <= mem_din_next;
  end

  // Macro clock
  logic gclk_macro;
  logic clk_macro;

  clock_gate u_gate_macro (
    .clk     (gclk_unit),
    .en      (mem_men),
    .test_en (test_mode),
    .gclk    (gclk_macro)
  );

  // The proof copy clocks the macro from clk, because an edge with the
  // macro enable low changes neither its contents nor its output.
  assign clk_macro = gclk_macro;  // proof: clk

  sram_256x48 u_gtz_state (
    .clk  (clk_macro),
    .men  (mem_men),
    .wen  (mem_wen),
    .ren  (mem_ren),
    .addr (mem_addr),
    .din  (mem_din),
    .bm   ({48{1'b1}}),
    .dout (mem_dout)
  );

  // The macro output leaves little of the period, so it is captured in
  // every cycle with nothing in front of the register.
  logic [47:0] read_data_next;

  always_comb begin
    read_data_next = mem_dout;
  end

  always_ff @(posedge gclk_held) begin
    read_data <= read_data_next;
  end

  // Multiplier

  // Each product of a 24-bit state and a 15-bit constant is formed in two
  // cycles, low byte of the constant first, and the halves are added in
  // the second stage.
  logic [7:0]         factor;
  logic               x_first_sum;
  logic signed [23:0] state_s1;
  logic signed [23:0] state_s2;
  logic signed [23:0] operand;
  logic               pick_held;
  logic               pick_s1;
  logic               pick_s2;
  logic signed [32:0] partial;
  logic signed [32:0] product_low;
  logic signed [32:0] product_high;
  logic signed [24:0] sum_base;
  logic signed [12:0] shifted_sample;

  // The cosine product of an x read is in the second stage while its sine
  // product starts in the multiplier.
  assign x_first_sum = tag_sum_valid && tag_sum_x;

  // Held state, low product, sum base and x results
  logic product_en;
  logic gclk_product;

  assign product_en = tag_low_valid || x_first_sum || tag_sine_sum;

  clock_gate u_gate_product (
    .clk     (gclk_unit),
    .en      (product_en),
    .test_en (scan_en),
    .gclk    (gclk_product)
  );

  logic [7:0] factor_next;

  always_comb begin
    if (tag_low_valid) begin
      factor_next = constant_byte(tag_low_band, 1'b0, 1'b1);
    end else if (tag_high_valid && tag_high_x) begin
      factor_next = constant_byte(tag_high_band, 1'b1, 1'b0);
    end else if (x_first_sum) begin
      factor_next = constant_byte(tag_sum_band, 1'b1, 1'b1);
    end else begin
      factor_next = constant_byte(tag_macro_band, 1'b0, 1'b0);
    end
  end

  always_ff @(posedge gclk_held) begin
    factor <= factor_next;
  end

  assign state_s1 = read_data[23:0];
  assign state_s2 = read_data[47:24];
  assign shifted_sample = 13'($signed(sample_data) >>> 3);

  // The operand selects are decoded a cycle ahead, so the multiplier input
  // is one AND-OR level from the read data register.
  always_ff @(posedge gclk_unit or negedge rst_n) begin
    if (!rst_n) begin
      pick_held <= 1'b1;
      pick_s1 <= 1'b0;
      pick_s2 <= 1'b0;
    end else begin
      pick_held <= !tag_macro_valid;
      pick_s1 <= tag_macro_valid && !tag_macro_x && !tag_macro_zero;
      pick_s2 <= tag_macro_valid && tag_macro_x;
    end
  end

  assign operand = ({24{pick_held}} & held_state)
                 | ({24{pick_s1}} & state_s1)
                 | ({24{pick_s2}} & state_s2);

  assign partial = operand * $signed({1'b0, factor});

  logic signed [32:0] product_high_next;

  always_comb begin
    if (tag_low_valid || x_first_sum) begin
      product_high_next = product_high;
    end else begin
      product_high_next = partial;
    end
  end

  always_ff @(posedge gclk_held) begin
    product_high <= product_high_next;
  end

  always_ff @(posedge gclk_product) begin
    if (tag_low_valid || x_first_sum) begin
      product_low <= partial;
    end
    if (tag_low_valid) begin
      held_state <= operand;
    end
    if (x_first_sum) begin
      sum_base <= 25'sd0;
    end else if (tag_low_valid && tag_low_x) begin
      sum_base <= 25'(state_s1);
    end else if (tag_low_valid && tag_low_zero) begin
      sum_base <= 25'(shifted_sample);
    end else if (tag_low_valid) begin
      sum_base <= 25'(shifted_sample) - 25'(state_s2);
    end
  end

  // Second stage: rounding and sums

  logic signed [40:0] product;
  logic signed [25:0] rounded;
  logic signed [26:0] addend;
  logic signed [21:0] x_scaled;
  logic signed [15:0] x_result;
  logic signed [15:0] x_i_hold;

  always_comb begin
    if (sample_write) begin
      product = (41'(product_high) <<< 8) + 41'(product_low) + 41'sd8192;
      rounded = 26'(product >>> 14);
    end else begin
      product = (41'(product_high) <<< 8) + 41'(product_low) + 41'sd16384;
      rounded = 26'(product >>> 15);
    end
    if (x_first_sum) begin
      addend = -27'(rounded);
    end else begin
      addend = 27'(rounded);
    end
    stage2_sum = 27'(sum_base) + addend;
    x_scaled = 22'(stage2_sum >>> 5);
    if (x_scaled > 22'sd32767) begin
      x_result = 16'sh7fff;
    end else if (x_scaled < -22'sd32768) begin
      x_result = 16'sh8000;
    end else begin
      x_result = 16'(x_scaled);
    end
  end

  // x stream outputs

  logic [4:0] x_out_chan;

  always_ff @(posedge gclk_product) begin
    if (x_first_sum) begin
      x_i_hold <= x_result;
    end
    if (tag_sine_sum) begin
      x_i <= x_i_hold;
      x_q <= x_result;
    end
  end

  always_ff @(posedge gclk_unit or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      x_chan <= 5'd0;
      x_out_chan <= 5'd0;
    end else begin
      x_valid <= tag_sine_sum;
      if (x_start) begin
        x_out_chan <= 5'd0;
      end else if (tag_sine_sum) begin
        x_chan <= x_out_chan;
        x_out_chan <= x_out_chan + 5'd1;
      end
    end
  end

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  logic       sample_waiting;
  logic       x_request;
  logic       sample_busy;
  logic       tag_valid;
  logic       macro_control;
  logic       operand_pick;
  logic       block_pulse;
  logic       x_output;
  logic       unit_active;
  logic       unit_settling;
  logic [3:0] settle_count;

  assign sample_waiting = fifo_valid;
  assign x_request = x_start | x_pending;
  assign sample_busy = busy;
  assign tag_valid = tag_issue_valid | tag_macro_valid | tag_low_valid | tag_high_valid
                   | tag_sum_valid | tag_sine_high | tag_sine_sum;
  assign macro_control = mem_men | mem_wen | mem_ren;
  assign operand_pick = !pick_held | pick_s1 | pick_s2;
  assign block_pulse = block_done | overrun;
  assign x_output = x_valid;

  assign unit_active = sample_waiting | x_request | sample_busy | tag_valid | macro_control
                     | operand_pick | block_pulse | x_output;

  // Eight edges cover the longest chain of held registers, from the tags
  // through factor and product_high to mem_din.
  always_ff @(posedge gclk_unit or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 4'd8;
    end else if (unit_active) begin
      settle_count <= 4'd8;
    end else if (settle_count != 4'd0) begin
      settle_count <= settle_count - 4'd1;
    end
  end

  assign unit_settling = settle_count != 4'd0;  // proof: 1'b0
  assign unit_en = !rst_n | unit_active | unit_settling;

  clock_gate u_gate_unit (
    .clk     (clk),
    .en      (unit_en),
    .test_en (test_mode),
    .gclk    (gclk_unit)
  );

  assign gclk_held = gclk_unit;  // proof: clk

  // Held groups
  always @(posedge clk) begin
    if (rst_n && !test_mode && !unit_en) begin
      held_tag: assert ({tag_issue_x_next, tag_issue_zero_next, tag_issue_band_next,
                         tag_macro_x_next, tag_macro_zero_next, tag_macro_band_next,
                         tag_low_x_next, tag_low_zero_next, tag_low_band_next,
                         tag_high_x_next, tag_high_band_next, tag_sum_x_next, tag_sum_band_next}
                        === {tag_issue_x, tag_issue_zero, tag_issue_band,
                             tag_macro_x, tag_macro_zero, tag_macro_band,
                             tag_low_x, tag_low_zero, tag_low_band,
                             tag_high_x, tag_high_band, tag_sum_x, tag_sum_band});
      held_datapath: assert ({read_data_next, factor_next, product_high_next}
                             === {read_data, factor, product_high});
      held_port: assert ({mem_addr_next, mem_din_next} === {mem_addr, mem_din});
    end
  end

endmodule
