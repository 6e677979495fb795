// ============================================================================
// jackdaw_tb_pkg.sv   testbench register map and stimulus generators
// ============================================================================

`timescale 1ns/1ps

package jackdaw_tb_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [7:0] REG_CAPABILITY = 8'h00;
  localparam bit [7:0] REG_CONTROL    = 8'h01;
  localparam bit [7:0] REG_LABEL      = 8'h02;
  localparam bit [7:0] REG_FORGET     = 8'h03;
  localparam bit [7:0] REG_SCORE      = 8'h04;
  localparam bit [7:0] REG_BUDGET     = 8'h05;
  localparam bit [7:0] REG_WEIGHT0    = 8'h08;
  localparam bit [7:0] REG_WEIGHT1    = 8'h09;
  localparam bit [7:0] REG_WEIGHT2    = 8'h0A;
  localparam bit [7:0] REG_WEIGHT3    = 8'h0B;
  localparam bit [7:0] REG_STATUS     = 8'h10;
  localparam bit [7:0] REG_JOB_STEPS  = 8'h11;
  localparam bit [7:0] REG_ROTATIONS  = 8'h12;
  localparam bit [7:0] REG_STEPS      = 8'h13;
  localparam bit [7:0] REG_BLOCKS     = 8'h14;
  localparam bit [7:0] REG_DECISION   = 8'h15;

  // CONTROL fields
  localparam int CONTROL_CORE_RESET   = 0;
  localparam int CONTROL_SAMPLE_RESET = 1;
  localparam int CONTROL_ADAPT        = 2;
  localparam int CONTROL_IRQ          = 3;

  // STATUS fields
  localparam int STATUS_INIT_BUSY     = 0;
  localparam int STATUS_STRESS        = 1;
  localparam int STATUS_JOB_BUSY      = 2;
  localparam int STATUS_SNAPSHOT      = 3;
  localparam int STATUS_REST          = 4;

  // Reset values of the RW registers
  localparam bit [31:0] RESET_CONTROL = 32'h0000_000C;
  localparam bit [31:0] RESET_LABEL   = 32'h0000_0003;
  localparam bit [31:0] RESET_FORGET  = 32'h0000_0800;
  localparam bit [31:0] RESET_SCORE   = 32'h0000_0804;
  localparam bit [31:0] RESET_BUDGET  = 32'(jackdaw_model_pkg::BUDGET_DEFAULT);

  // CAPABILITY bits 31:24
  localparam bit [7:0]  CAPABILITY_VERSION = 8'h04;

  // TAP
  localparam bit [3:0]  IR_IDCODE     = 4'b0001;
  localparam bit [3:0]  IR_TEST_CTRL  = 4'b1000;
  localparam bit [3:0]  IR_BYPASS     = 4'b1111;
  localparam bit [31:0] IDCODE_VALUE  = 32'h14A4_C001;

  // Goertzel bins of the four bands
  localparam int BAND_BIN [4] = '{1, 2, 4, 8};

  // ==========================================================================
  // Register helpers
  // ==========================================================================

  // Bits that the register defines; other bits are not judged
  function automatic bit [31:0] field_mask(bit [7:0] addr);
    case (addr)
      REG_CONTROL : return 32'h0000_000F;
      REG_LABEL   : return 32'h0000_0003;
      REG_FORGET  : return 32'h0000_FFFF;
      REG_SCORE   : return 32'h0000_0F0F;
      REG_BUDGET  : return 32'h0000_00FF;
      REG_WEIGHT0,
      REG_WEIGHT1,
      REG_WEIGHT2,
      REG_WEIGHT3 : return 32'hFFFF_FFFF;
      default     : return 32'h0000_0000;
    endcase
  endfunction

  // Bits that the register must read as zero
  function automatic bit [31:0] zero_mask(bit [7:0] addr);
    if (addr == REG_BUDGET)
      return 32'hFFFF_FF00;
    return 32'h0000_0000;
  endfunction

  function automatic bit is_rw(bit [7:0] addr);
    return field_mask(addr) != 0;
  endfunction

  function automatic bit is_known(bit [7:0] addr);
    case (addr)
      REG_CAPABILITY, REG_CONTROL, REG_LABEL, REG_FORGET, REG_SCORE, REG_BUDGET,
      REG_WEIGHT0, REG_WEIGHT1, REG_WEIGHT2, REG_WEIGHT3,
      REG_STATUS, REG_JOB_STEPS, REG_ROTATIONS, REG_STEPS, REG_BLOCKS,
      REG_DECISION : return 1'b1;
      default      : return 1'b0;
    endcase
  endfunction

  function automatic bit [31:0] reset_value(bit [7:0] addr);
    case (addr)
      REG_CONTROL : return RESET_CONTROL;
      REG_LABEL   : return RESET_LABEL;
      REG_FORGET  : return RESET_FORGET;
      REG_SCORE   : return RESET_SCORE;
      REG_BUDGET  : return RESET_BUDGET;
      default     : return 32'h0000_0000;
    endcase
  endfunction

  // Four signed weights into one WEIGHTn word
  function automatic bit [31:0] pack_weights(int w0, int w1, int w2, int w3);
    bit [31:0] word;
    word[7:0]   = w0[7:0];
    word[15:8]  = w1[7:0];
    word[23:16] = w2[7:0];
    word[31:24] = w3[7:0];
    return word;
  endfunction

  // ==========================================================================
  // Pseudo-random numbers
  // ==========================================================================

  // Stateless mix of three words, so that a sample depends only on where it
  // sits in the stream and never on the order of calls
  function automatic int unsigned hash3(int unsigned a, int unsigned b, int unsigned c);
    bit [31:0] h;
    h = a * 32'h9E37_79B1;
    h = h ^ (b * 32'h85EB_CA77);
    h = h ^ (c * 32'hC2B2_AE3D);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A_2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  // Uniform value in -span .. span
  function automatic int spread(int unsigned h, int span);
    if (span <= 0)
      return 0;
    return int'(h % (2 * span + 1)) - span;
  endfunction

  function automatic shortint clamp16(int value);
    if (value > 32767)
      return 16'sd32767;
    if (value < -32768)
      return -16'sd32768;
    return shortint'(value);
  endfunction

  // Cosine of 2 pi step / 128, scaled by amplitude and rounded
  function automatic int cosine(int amplitude, int step);
    real angle;
    real value;
    angle = 2.0 * 3.14159265358979323846 * real'(step % 128) / 128.0;
    value = real'(amplitude) * $cos(angle);
    if (value >= 0.0)
      return $rtoi(value + 0.5);
    return -$rtoi(0.5 - value);
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  typedef struct {
    int unsigned seed;
    bit [31:0]   silent;
    int          tone_amp [32][4];
    int          tone_phase [32][4];
    bit          phase_per_block;
    int          noise;
  } stimulus_t;

  function automatic stimulus_t quiet_stimulus(int unsigned seed);
    stimulus_t s;
    s.seed = seed;
    s.silent = 32'h0;
    s.phase_per_block = 1'b0;
    s.noise = 0;
    for (int ch = 0; ch < 32; ch++) begin
      for (int b = 0; b < 4; b++) begin
        s.tone_amp[ch][b] = 0;
        s.tone_phase[ch][b] = 0;
      end
    end
    return s;
  endfunction

  // Sample of one channel at stream position index (frames since the
  // generator was armed); sample index n within a block is index mod 128
  function automatic shortint stimulus_sample(stimulus_t s, int unsigned index, int ch);
    int unsigned block;
    int          n;
    int          value;
    int          phase;
    if (s.silent[ch])
      return 16'sd0;
    block = index / 128;
    n = int'(index % 128);
    value = 0;
    for (int b = 0; b < 4; b++) begin
      if (s.tone_amp[ch][b] != 0) begin
        phase = s.tone_phase[ch][b];
        if (s.phase_per_block)
          phase = phase + int'(hash3(s.seed, block, ch * 4 + b) % 128);
        value = value + cosine(s.tone_amp[ch][b], BAND_BIN[b] * n + phase);
      end
    end
    value = value + spread(hash3(s.seed ^ 32'h5A5A_0F0F, index, ch), s.noise);
    return clamp16(value);
  endfunction

endpackage
