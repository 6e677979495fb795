// ============================================================================
// cls.sv   extreme filters, log power and discriminant
// ============================================================================

module cls (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic              d_valid,
  input  logic [4:0]        d_index,
  input  logic [31:0]       d_a0,
  input  logic [31:0]       d_a1,
  input  logic [1:0]        d_band,
  input  logic [31:0][15:0] yi,
  input  logic [31:0][15:0] yq,
  input  logic              y_store,
  output logic              feat_done,
  input  logic              decide,
  input  logic [15:0][7:0]  job_weights,
  input  logic [3:0]        job_kb,
  input  logic [3:0]        job_ks,
  input  logic              job_adapt,
  input  logic              job_irq_en,
  output logic              word_valid,
  output logic [9:0]        word
);

  // Unit clock
  logic unit_en;
  logic gclk_unit;
  logic gclk_held;

  // Diagonal stream input registers

  logic               d_valid_in;
  logic               d_end_in;
  logic [4:0]         d_index_in;
  logic [1:0]         d_band_in;
  logic signed [32:0] difference;
  logic [4:0]         d_index_in_next;
  logic signed [32:0] difference_next;

  always_ff @(posedge gclk_unit or negedge rst_n) begin
    if (!rst_n) begin
      d_valid_in <= 1'b0;
      d_end_in <= 1'b0;
    end else begin
      d_valid_in <= d_valid;
      d_end_in <= d_valid && d_index == 5'd31;
    end
  end

  always_ff @(posedge gclk_unit) begin
    d_band_in <= d_band;
  end

  always_comb begin
    d_index_in_next = d_index;
    difference_next = 33'($signed(d_a0)) - 33'($signed(d_a1));
  end

  always_ff @(posedge gclk_held) begin
    d_index_in <= d_index_in_next;
    difference <= difference_next;
  end

  // Extreme filter tracking

  // Indices arrive in rising order. A later index moves ahead of a kept one
  // only on a strictly larger difference, and behind it on an equal one,
  // which is the order of the sort with the lower index first. The start
  // values lie outside the range of a difference, so the first entries
  // always replace them.
  localparam logic signed [32:0] LOWEST = 33'sh1_0000_0000;
  localparam logic signed [32:0] HIGHEST = 33'sh0_ffff_ffff;

  logic signed [32:0] first_value;
  logic signed [32:0] second_value;
  logic signed [32:0] last_value;
  logic signed [32:0] before_last_value;
  logic [4:0]         first_index;
  logic [4:0]         second_index;
  logic [4:0]         last_index;
  logic [4:0]         before_last_index;
  logic               stream_end;

  always_ff @(posedge gclk_unit or negedge rst_n) begin
    if (!rst_n) begin
      stream_end <= 1'b0;
    end else begin
      stream_end <= d_end_in;
    end
  end

  // Gates in front of registers with an asynchronous reset are also open
  // during the reset, because a simulator whose reset is low from the start
  // sees no falling edge and takes the reset only at a clock edge. The
  // registers keep their own load conditions for every other cycle.

  // Trackers and chosen filters
  logic track_en;
  logic gclk_track;

  assign track_en = !rst_n || stream_end || d_valid_in;

  clock_gate u_gate_track (
    .clk     (gclk_unit),
    .en      (track_en),
    .test_en (scan_en),
    .gclk    (gclk_track)
  );

  always_ff @(posedge gclk_track or negedge rst_n) begin
    if (!rst_n) begin
      first_value <= LOWEST;
      second_value <= LOWEST;
      last_value <= HIGHEST;
      before_last_value <= HIGHEST;
    end else if (stream_end) begin
      first_value <= LOWEST;
      second_value <= LOWEST;
      last_value <= HIGHEST;
      before_last_value <= HIGHEST;
    end else if (d_valid_in) begin
      if (difference > first_value) begin
        first_value <= difference;
        second_value <= first_value;
      end else if (difference > second_value) begin
        second_value <= difference;
      end
      if (difference <= last_value) begin
        last_value <= difference;
        before_last_value <= last_value;
      end else if (difference <= before_last_value) begin
        before_last_value <= difference;
      end
    end
  end

  always_ff @(posedge gclk_track) begin
    if (d_valid_in) begin
      if (difference > first_value) begin
        first_index <= d_index_in;
        second_index <= first_index;
      end else if (difference > second_value) begin
        second_index <= d_index_in;
      end
      if (difference <= last_value) begin
        last_index <= d_index_in;
        before_last_index <= last_index;
      end else if (difference <= before_last_value) begin
        before_last_index <= d_index_in;
      end
    end
  end

  // Feature sequence

  // Features 4b + 0 to 4b + 3 take the first, second, last and second last
  // filter. The power yi^2 + yq^2 of a filter is formed from the magnitudes
  // in 16 shift-and-add steps, most significant bit first.
  logic [4:0]  chosen [4];
  logic [1:0]  band;
  logic        sequence_busy;
  logic [1:0]  filter_count;
  logic [4:0]  step;
  logic [4:0]  filter;
  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;
  logic [15:0] bits_i;
  logic [15:0] bits_q;
  logic [31:0] power;
  logic        power_ready;
  logic [1:0]  power_filter;

  always_ff @(posedge gclk_track) begin
    if (stream_end) begin
      chosen[0] <= first_index;
      chosen[1] <= second_index;
      chosen[2] <= last_index;
      chosen[3] <= before_last_index;
      band <= d_band_in;
    end
  end

  always_ff @(posedge gclk_unit or negedge rst_n) begin
    if (!rst_n) begin
      sequence_busy <= 1'b0;
      filter_count <= 2'd0;
      step <= 5'd0;
      power_ready <= 1'b0;
      power_filter <= 2'd0;
    end else begin
      power_ready <= sequence_busy && step == 5'd16;
      power_filter <= filter_count;
      if (stream_end) begin
        sequence_busy <= 1'b1;
        filter_count <= 2'd0;
        step <= 5'd0;
      end else if (sequence_busy && step == 5'd16) begin
        step <= 5'd0;
        filter_count <= filter_count + 2'd1;
        if (filter_count == 2'd3) begin
          sequence_busy <= 1'b0;
        end
      end else if (sequence_busy) begin
        step <= step + 5'd1;
      end
    end
  end

  function automatic logic [15:0] magnitude(input logic [15:0] value);
    if (value[15]) begin
      magnitude = ~value + 16'd1;
    end else begin
      magnitude = value;
    end
  endfunction

  assign filter = chosen[filter_count];

  logic [15:0] magnitude_i_next;
  logic [15:0] magnitude_q_next;
  logic [15:0] bits_i_next;
  logic [15:0] bits_q_next;
  logic [31:0] power_next;

  always_comb begin
    if (step == 5'd0) begin
      magnitude_i_next = magnitude(yi[filter]);
      magnitude_q_next = magnitude(yq[filter]);
      bits_i_next = magnitude(yi[filter]);
      bits_q_next = magnitude(yq[filter]);
      power_next = 32'd0;
    end else begin
      magnitude_i_next = magnitude_i;
      magnitude_q_next = magnitude_q;
      bits_i_next = bits_i << 1;
      bits_q_next = bits_q << 1;
      power_next = (power << 1)
                 + (bits_i[15] ? 32'(magnitude_i) : 32'd0)
                 + (bits_q[15] ? 32'(magnitude_q) : 32'd0);
    end
  end

  always_ff @(posedge gclk_held) begin
    magnitude_i <= magnitude_i_next;
    magnitude_q <= magnitude_q_next;
    bits_i <= bits_i_next;
    bits_q <= bits_q_next;
    power <= power_next;
  end

  // Log power

  logic [5:0]  power_length;
  logic [34:0] power_extended;
  logic [2:0]  power_mantissa;
  logic [7:0]  feature;
  logic        feature_ready;
  logic [1:0]  feature_filter;

  always_comb begin
    power_length = 6'd0;
    for (int i = 0; i < 32; i++) begin
      if (power[i]) begin
        power_length = 6'(i + 1);
      end
    end
  end

  assign power_extended = {power, 3'b000};
  assign power_mantissa = 3'(power_extended >> (power_length - 6'd1));

  // Feature and raw score
  logic feature_en;
  logic gclk_feature;

  assign feature_en = !rst_n || power_ready || feature_ready || decide;

  clock_gate u_gate_feature (
    .clk     (gclk_unit),
    .en      (feature_en),
    .test_en (scan_en),
    .gclk    (gclk_feature)
  );

  always_ff @(posedge gclk_feature) begin
    if (power_ready) begin
      if (power_length == 6'd0) begin
        feature <= 8'd0;
      end else begin
        feature <= {5'(power_length - 6'd1), power_mantissa};
      end
    end
  end

  always_ff @(posedge gclk_unit or negedge rst_n) begin
    if (!rst_n) begin
      feature_ready <= 1'b0;
      feature_filter <= 2'd0;
    end else begin
      feature_ready <= power_ready;
      feature_filter <= power_filter;
    end
  end

  // Raw score

  logic signed [7:0]  weight;
  logic signed [16:0] weighted;
  logic signed [21:0] raw;

  assign weight = job_weights[{band, feature_filter}];
  assign weighted = weight * $signed({1'b0, feature});

  always_ff @(posedge gclk_unit or negedge rst_n) begin
    if (!rst_n) begin
      feat_done <= 1'b0;
    end else begin
      feat_done <= feature_ready && feature_filter == 2'd3;
    end
  end

  always_ff @(posedge gclk_feature or negedge rst_n) begin
    if (!rst_n) begin
      raw <= 22'sd0;
    end else if (decide) begin
      raw <= 22'sd0;
    end else if (feature_ready) begin
      raw <= raw + 22'(weighted);
    end
  end

  // Score and bias

  // The score and the bias error are shifted right one place a cycle, up
  // to 15 places, so the decision word follows decide after 17 cycles.
  logic signed [31:0] mean;
  logic signed [25:0] score;
  logic signed [33:0] mean_error;
  logic signed [7:0]  score_byte;
  logic               decision;
  logic               previous_decision;
  logic               shifting;
  logic [3:0]         shift_count;
  logic               word_step;
  logic               score_en;
  logic               gclk_score;

  assign score_en = !rst_n || decide || shifting || word_step;

  clock_gate u_gate_score (
    .clk     (gclk_unit),
    .en      (score_en),
    .test_en (scan_en),
    .gclk    (gclk_score)
  );

  always_ff @(posedge gclk_score) begin
    if (decide) begin
      score <= 26'(raw) - 26'(mean >>> 8);
      mean_error <= (34'(raw) <<< 8) - 34'(mean);
      decision <= 26'(raw) - 26'(mean >>> 8) > 26'sd0;
    end else if (shifting) begin
      if (shift_count < job_ks) begin
        score <= score >>> 1;
      end
      if (shift_count < job_kb) begin
        mean_error <= mean_error >>> 1;
      end
    end
  end

  always_comb begin
    if (score > 26'sd127) begin
      score_byte = 8'sd127;
    end else if (score < -26'sd128) begin
      score_byte = -8'sd128;
    end else begin
      score_byte = 8'(score);
    end
  end

  always_ff @(posedge gclk_unit or negedge rst_n) begin
    if (!rst_n) begin
      word_step <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      word_step <= shifting && shift_count == 4'd15;
      word_valid <= word_step;
    end
  end

  always_ff @(posedge gclk_score or negedge rst_n) begin
    if (!rst_n) begin
      shifting <= 1'b0;
      shift_count <= 4'd0;
      mean <= 32'sd0;
      previous_decision <= 1'b0;
    end else begin
      if (decide) begin
        shifting <= 1'b1;
        shift_count <= 4'd0;
      end else if (shifting) begin
        shift_count <= shift_count + 4'd1;
        if (shift_count == 4'd15) begin
          shifting <= 1'b0;
        end
      end
      if (word_step) begin
        previous_decision <= decision;
        if (job_adapt) begin
          mean <= mean + 32'(mean_error);
        end
      end
    end
  end

  always_ff @(posedge gclk_score) begin
    if (word_step) begin
      word <= {job_irq_en && decision != previous_decision, decision, score_byte};
    end
  end

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  logic diagonal_input;
  logic band_change;
  logic power_sequence;
  logic filter_change;
  logic feature_pending;
  logic score_pending;
  logic y_change;
  logic unit_active;
  logic unit_settling;
  logic settle_count;

  assign diagonal_input = d_valid | d_valid_in | d_end_in | stream_end;
  assign band_change = d_band != d_band_in;
  assign power_sequence = sequence_busy | power_ready;
  assign filter_change = (power_filter != filter_count) | (feature_filter != power_filter);
  assign feature_pending = feature_ready | feat_done;
  assign score_pending = decide | shifting | word_step | word_valid;

  // The power registers follow the column of yi and yq that the projection
  // stores while the classifier waits, one edge after the store.
  assign y_change = y_store;

  assign unit_active = diagonal_input | band_change | power_sequence | filter_change
                     | feature_pending | score_pending | y_change;

  always_ff @(posedge gclk_unit or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 1'b1;
    end else begin
      settle_count <= unit_active;
    end
  end

  assign unit_settling = settle_count != 1'b0;  // proof: 1'b0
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
      held_diagonal: assert ({d_index_in_next, difference_next} === {d_index_in, difference});
      held_power: assert ({magnitude_i_next, magnitude_q_next, bits_i_next, bits_q_next, power_next}
                          === {magnitude_i, magnitude_q, bits_i, bits_q, power});
    end
  end

endmodule
