// ============================================================================
// cls.sv   extreme filters, log power and discriminant
// ============================================================================

module cls (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              d_valid,
  input  logic [4:0]        d_index,
  input  logic [31:0]       d_a0,
  input  logic [31:0]       d_a1,
  input  logic [1:0]        d_band,
  input  logic [31:0][15:0] yi,
  input  logic [31:0][15:0] yq,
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

  // Diagonal stream input registers

  logic               d_valid_in;
  logic               d_end_in;
  logic [4:0]         d_index_in;
  logic [1:0]         d_band_in;
  logic signed [32:0] difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid_in <= 1'b0;
      d_end_in <= 1'b0;
    end else begin
      d_valid_in <= d_valid;
      d_end_in <= d_valid && d_index == 5'd31;
    end
  end

  always_ff @(posedge clk) begin
    d_index_in <= d_index;
    d_band_in <= d_band;
    difference <= 33'($signed(d_a0)) - 33'($signed(d_a1));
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_end <= 1'b0;
    end else begin
      stream_end <= d_end_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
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

  always_ff @(posedge clk) begin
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

  always_ff @(posedge clk) begin
    if (stream_end) begin
      chosen[0] <= first_index;
      chosen[1] <= second_index;
      chosen[2] <= last_index;
      chosen[3] <= before_last_index;
      band <= d_band_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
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

  always_ff @(posedge clk) begin
    if (step == 5'd0) begin
      magnitude_i <= magnitude(yi[filter]);
      magnitude_q <= magnitude(yq[filter]);
      bits_i <= magnitude(yi[filter]);
      bits_q <= magnitude(yq[filter]);
      power <= 32'd0;
    end else begin
      bits_i <= bits_i << 1;
      bits_q <= bits_q << 1;
      power <= (power << 1)
             + (bits_i[15] ? 32'(magnitude_i) : 32'd0)
             + (bits_q[15] ? 32'(magnitude_q) : 32'd0);
    end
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

  always_ff @(posedge clk) begin
    if (power_ready) begin
      if (power_length == 6'd0) begin
        feature <= 8'd0;
      end else begin
        feature <= {5'(power_length - 6'd1), power_mantissa};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw <= 22'sd0;
      feat_done <= 1'b0;
    end else begin
      feat_done <= feature_ready && feature_filter == 2'd3;
      if (decide) begin
        raw <= 22'sd0;
      end else if (feature_ready) begin
        raw <= raw + 22'(weighted);
      end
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

  always_ff @(posedge clk) begin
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifting <= 1'b0;
      shift_count <= 4'd0;
      word_step <= 1'b0;
      word_valid <= 1'b0;
      mean <= 32'sd0;
      previous_decision <= 1'b0;
    end else begin
      word_step <= shifting && shift_count == 4'd15;
      word_valid <= word_step;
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

  always_ff @(posedge clk) begin
    if (word_step) begin
      word <= {job_irq_en && decision != previous_decision, decision, score_byte};
    end
  end

endmodule
