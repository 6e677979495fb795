// ============================================================================
// ring_regs.sv   ring register bank and ring-side crossings
// ============================================================================

module ring_regs #(
  parameter int LANES          = 3,
  parameter int BUDGET_DEFAULT = 2
) (
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Register access
  input  logic [7:0]   read_address,
  output logic [31:0]  read_data,
  input  logic         write_strobe,
  input  logic [7:0]   write_address,
  input  logic [31:0]  write_data,

  // Soft resets
  output logic         core_soft_reset,
  output logic         sample_soft_reset,

  // Configuration to the core
  output logic [163:0] config_bundle,
  output logic         config_request,
  input  logic         config_acknowledge,
  input  logic         snapshot_taken,

  // Status from the core
  input  logic [166:0] status_bundle,
  input  logic         status_request,
  output logic         status_acknowledge
);

  localparam logic [7:0] ADDR_CAPABILITY = 8'h00;
  localparam logic [7:0] ADDR_CONTROL    = 8'h01;
  localparam logic [7:0] ADDR_LABEL      = 8'h02;
  localparam logic [7:0] ADDR_FORGET     = 8'h03;
  localparam logic [7:0] ADDR_SCORE      = 8'h04;
  localparam logic [7:0] ADDR_BUDGET     = 8'h05;
  localparam logic [7:0] ADDR_WEIGHT0    = 8'h08;
  localparam logic [7:0] ADDR_WEIGHT1    = 8'h09;
  localparam logic [7:0] ADDR_WEIGHT2    = 8'h0A;
  localparam logic [7:0] ADDR_WEIGHT3    = 8'h0B;
  localparam logic [7:0] ADDR_STATUS     = 8'h10;
  localparam logic [7:0] ADDR_JOB_STEPS  = 8'h11;
  localparam logic [7:0] ADDR_ROTATIONS  = 8'h12;
  localparam logic [7:0] ADDR_STEPS      = 8'h13;
  localparam logic [7:0] ADDR_BLOCKS     = 8'h14;
  localparam logic [7:0] ADDR_DECISION   = 8'h15;

  localparam logic [31:0] CAPABILITY = {8'd4, 8'd4, 8'd32, 8'(LANES)};

  logic [3:0]       control;
  logic [1:0]       label;
  logic [15:0]      forget;
  logic [3:0]       bias_shift;
  logic [3:0]       score_shift;
  logic [7:0]       budget;
  logic [3:0][31:0] weights;

  logic             acknowledge_sync;
  logic             taken_sync;
  logic             update_pending;
  logic             send;
  logic             request_sync;
  logic             request_seen;
  logic             status_take;
  logic [166:0]     status;

  logic             write_en;
  logic             bundle_en;
  logic             copy_en;
  logic             gclk_write;
  logic             gclk_bundle;
  logic             gclk_status_copy;

  // ==========================================================================
  // Read-write registers
  // ==========================================================================

  assign write_en = !rst_n || write_strobe;

  clock_gate u_gate_write (
    .clk     (ring_clk),
    .en      (write_en),
    .test_en (test_mode),
    .gclk    (gclk_write)
  );

  always_ff @(posedge gclk_write or negedge rst_n) begin
    if (!rst_n) begin
      control <= 4'hC;
      label <= 2'd3;
      forget <= 16'h0800;
      bias_shift <= 4'd4;
      score_shift <= 4'd8;
      budget <= 8'(BUDGET_DEFAULT);
      weights <= '0;
    end else if (write_strobe) begin
      unique case (write_address)
        ADDR_CONTROL: control <= write_data[3:0];
        ADDR_LABEL:   label <= write_data[1:0];
        ADDR_FORGET:  forget <= write_data[15:0];
        ADDR_SCORE: begin
          bias_shift <= write_data[3:0];
          score_shift <= write_data[11:8];
        end
        ADDR_BUDGET:  budget <= write_data[7:0];
        ADDR_WEIGHT0: weights[0] <= write_data;
        ADDR_WEIGHT1: weights[1] <= write_data;
        ADDR_WEIGHT2: weights[2] <= write_data;
        ADDR_WEIGHT3: weights[3] <= write_data;
        default: ;
      endcase
    end
  end

  assign core_soft_reset = control[0];
  assign sample_soft_reset = control[1];

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  always_comb begin
    unique case (read_address)
      ADDR_CAPABILITY: read_data = CAPABILITY;
      ADDR_CONTROL:    read_data = {28'd0, control};
      ADDR_LABEL:      read_data = {30'd0, label};
      ADDR_FORGET:     read_data = {16'd0, forget};
      ADDR_SCORE:      read_data = {20'd0, score_shift, 4'd0, bias_shift};
      ADDR_BUDGET:     read_data = {24'd0, budget};
      ADDR_WEIGHT0:    read_data = weights[0];
      ADDR_WEIGHT1:    read_data = weights[1];
      ADDR_WEIGHT2:    read_data = weights[2];
      ADDR_WEIGHT3:    read_data = weights[3];
      ADDR_STATUS:     read_data = {status[166:159], status[19:4], 3'd0, status[158], status[3:0]};
      ADDR_JOB_STEPS:  read_data = status[51:20];
      ADDR_ROTATIONS:  read_data = status[83:52];
      ADDR_STEPS:      read_data = status[115:84];
      ADDR_BLOCKS:     read_data = status[147:116];
      ADDR_DECISION:   read_data = {22'd0, status[157:148]};
      default:         read_data = 32'd0;
    endcase
  end

  // ==========================================================================
  // Configuration crossing
  // ==========================================================================

  sync2 u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (config_acknowledge),
    .q     (acknowledge_sync)
  );

  sync2 u_taken_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (snapshot_taken),
    .q     (taken_sync)
  );

  // The bundle changes only while no request is open. A core that has not
  // taken a snapshot since its reset asks for a copy of the current values.
  assign send = acknowledge_sync == config_request && (update_pending || !taken_sync);

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
      config_request <= 1'b0;
    end else begin
      update_pending <= write_strobe || (update_pending && !send);

      if (send) begin
        config_request <= !config_request;
      end
    end
  end

  assign bundle_en = !rst_n || send;

  clock_gate u_gate_bundle (
    .clk     (ring_clk),
    .en      (bundle_en),
    .test_en (test_mode),
    .gclk    (gclk_bundle)
  );

  always_ff @(posedge gclk_bundle or negedge rst_n) begin
    if (!rst_n) begin
      config_bundle <= '0;
    end else if (send) begin
      config_bundle <= {budget, control[3:2], score_shift, bias_shift, forget, label, weights};
    end
  end

  // ==========================================================================
  // Status crossing
  // ==========================================================================

  sync2 u_request_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (status_request),
    .q     (request_sync)
  );

  // The request passes one stage more than the snapshot flag, so the toggle
  // that a core reset makes by clearing the request arrives after the flag
  // is seen low.
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  // A toggle already on its way when CONTROL bit 0 resets the core would
  // still meet the flag high and load the cleared bundle, so nothing is
  // taken while the bit is set. The copy thus holds through a core soft
  // reset until the first transfer after the release.
  assign status_take = taken_sync && !core_soft_reset && request_seen != status_acknowledge;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_acknowledge <= 1'b0;
    end else if (status_take) begin
      status_acknowledge <= request_seen;
    end
  end

  // The core sends status continuously, so the copy still loads at every
  // fourth edge in a rest, with the same value.
  assign copy_en = !rst_n || status_take;

  clock_gate u_gate_status_copy (
    .clk     (ring_clk),
    .en      (copy_en),
    .test_en (test_mode),
    .gclk    (gclk_status_copy)
  );

  always_ff @(posedge gclk_status_copy or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else if (status_take) begin
      status <= status_bundle;
    end
  end

endmodule
