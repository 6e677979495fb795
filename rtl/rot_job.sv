// ============================================================================
// rot_job.sv   V stream, rank-one update and diagonal stream
// ============================================================================

module rot_job #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Commands from the job controller
  input  logic                   cmd_valid,
  input  logic [1:0]             cmd_kind,
  input  logic [1:0]             cmd_band,
  input  logic                   label,
  output logic                   cmd_done,
  output logic                   active,
  output logic                   half,

  // Class macro requests of each group
  output logic [3:0]             group_read,
  output logic [3:0]             group_write,
  output logic [8:0]             group_addr,
  output logic [1:0]             group_mask,
  output logic [1:0]             group_back,

  // Eigenvector macro reads
  output logic                   vec_read,
  output logic [8:0]             vec_addr,
  output logic [3:0]             vec_mask,

  // Lanes for the update
  output logic [LANES-1:0]       load_a,
  output logic [LANES-1:0][7:0]  load_sel,
  output logic [LANES-1:0]       load_h,
  output logic                   load_row,
  output logic [LANES-1:0]       setup,
  output logic [LANES-1:0]       setup_xb,
  output logic [LANES-1:0]       setup_forget,
  output logic [LANES-1:0]       setup_round,
  output logic [LANES-1:0]       setup_update,
  output logic                   row_odd,
  output logic [3:0]             word,
  output logic                   hold_h,
  output logic                   update_write_pair,

  // Read data
  input  logic [1:0][63:0]       vec_rdata,
  input  logic [3:0][63:0]       group_rdata,

  // Streams
  output logic                   v_valid,
  output logic [4:0]             v_col,
  output logic [3:0]             v_row,
  output logic [15:0]            v_lo,
  output logic [15:0]            v_hi,
  output logic                   d_valid,
  output logic [4:0]             d_index,
  output logic [31:0]            d_a0,
  output logic [31:0]            d_a1,

  // Terms of the engine's root gate
  output logic                   clock_needed
);

  localparam logic [1:0] KIND_V      = 2'd0;
  localparam logic [1:0] KIND_UPDATE = 2'd1;
  localparam logic [1:0] KIND_DIAG   = 2'd2;

  // Words of a row go to two lane pairs in turn, or to one pair at half
  // the rate with three lanes.
  localparam int PAIRS    = (LANES >= 4) ? 2 : 1;
  localparam int SPACING  = 4 / PAIRS;
  localparam int ROW_LEN  = 4 + 16 * SPACING;

  logic [1:0] kind;
  logic [1:0] band;
  logic       label_q;
  logic [9:0] count;
  logic [4:0] row_q;
  logic [6:0] cycle;
  logic       issuing;

  // ---------------------------------------------------------------------------
  // Command counter
  // ---------------------------------------------------------------------------

  // The V stream issues 512 reads and the diagonal stream 32, and each ends
  // when its last read data has left. The update walks 32 rows.
  logic last;

  always_comb begin
    case (kind)
      KIND_V:      last = (count == 10'd515);
      KIND_DIAG:   last = (count == 10'd35);
      default:     last = (row_q == 5'd31) && (cycle == 7'(ROW_LEN + 7));
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active   <= 1'b0;
      cmd_done <= 1'b0;
      kind     <= KIND_V;
      band     <= 2'd0;
      label_q  <= 1'b0;
      count    <= 10'd0;
      row_q    <= 5'd0;
      cycle    <= 7'd0;
    end else begin
      cmd_done <= 1'b0;
      if (!active) begin
        if (cmd_valid) begin
          active  <= 1'b1;
          kind    <= cmd_kind;
          band    <= cmd_band;
          label_q <= label;
          count   <= 10'd0;
          row_q   <= 5'd0;
          cycle   <= 7'd0;
        end
      end else if (last) begin
        active   <= 1'b0;
        cmd_done <= 1'b1;
      end else if (kind == KIND_UPDATE) begin
        if (cycle == 7'(ROW_LEN - 1) && row_q != 5'd31) begin
          cycle <= 7'd0;
          row_q <= row_q + 5'd1;
        end else begin
          cycle <= cycle + 7'd1;
        end
      end else begin
        count <= count + 10'd1;
      end
    end
  end

  assign half    = band[1];
  assign row_odd = row_q[0];

  // ---------------------------------------------------------------------------
  // Streams
  // ---------------------------------------------------------------------------

  logic [4:0] diag_index;

  assign issuing    = active && (kind == KIND_V ? count < 10'd512 : count < 10'd32);
  assign diag_index = count[4:0];

  // V stream with column j outer and row r inner, word 32 r + j
  assign vec_read = issuing && (kind == KIND_V);
  assign vec_addr = {count[3:0], count[8:4]};
  assign vec_mask = 4'b0001 << band;

  // Read data is in the side registers three cycles after the request
  logic [2:0] out_valid;
  logic [8:0] out_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 3'b000;
      out_count <= 9'd0;
    end else begin
      out_valid <= {out_valid[1:0], issuing && (kind != KIND_UPDATE)};
      if (!active) begin
        out_count <= 9'd0;
      end else if (out_valid[2]) begin
        out_count <= out_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      v_valid <= out_valid[2] && (kind == KIND_V);
      d_valid <= out_valid[2] && (kind == KIND_DIAG);
    end
  end

  logic gclk_out;

  clock_gate u_gate_out (
    .clk     (clk),
    .en      (out_valid[2]),
    .test_en (scan_en),
    .gclk    (gclk_out)
  );

  always_ff @(posedge gclk_out) begin
    if (kind == KIND_V) begin
      v_col <= out_count[8:4];
      v_row <= out_count[3:0];
      v_lo  <= vec_rdata[0][16 * band +: 16];
      v_hi  <= vec_rdata[1][16 * band +: 16];
    end
    if (kind == KIND_DIAG) begin
      d_index <= out_count[4:0];
      d_a0    <= out_count[0] ? group_rdata[{band[0], 1'b0}][63:32] : group_rdata[{band[0], 1'b0}][31:0];
      d_a1    <= out_count[0] ? group_rdata[{band[0], 1'b1}][63:32] : group_rdata[{band[0], 1'b1}][31:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Update sequence of one row
  // ---------------------------------------------------------------------------

  // Cycle 1 forms h = yi(row) f in lane 0, cycle 5 loads h into operand b
  // of every update lane. Word w is read at cycle 4 + SPACING w and written
  // back seven cycles later, so the last words of a row finish in the first
  // cycles of the next.
  typedef struct packed {
    logic       hit;
    logic       previous;
    logic [3:0] w;
    logic       pair;
  } word_event_t;

  function automatic word_event_t word_at(
    input int         offset,
    input logic [6:0] at,
    input logic [4:0] at_row,
    input logic       running
  );
    word_event_t e;
    int c;
    int c_previous;
    e          = '0;
    c          = int'(at) - 4 - offset;
    c_previous = int'(at) + 16 * SPACING - offset;
    if (c >= 0 && c % SPACING == 0 && c / SPACING < 16) begin
      e.hit = 1'b1;
      e.w   = 4'(c / SPACING);
    end else if (at_row != 5'd0 && c < 0 && c_previous % SPACING == 0 && c_previous / SPACING < 16) begin
      e.hit      = 1'b1;
      e.previous = 1'b1;
      e.w        = 4'(c_previous / SPACING);
    end
    e.pair = (PAIRS == 2) ? e.w[0] : 1'b0;
    e.hit  = e.hit && running;
    return e;
  endfunction

  logic        updating;
  logic [1:0]  update_group;
  word_event_t read_event;
  word_event_t first_event;
  word_event_t second_event;
  word_event_t write_event;

  assign updating      = active && (kind == KIND_UPDATE);
  assign update_group  = {band[0], label_q};
  assign read_event    = word_at(0, cycle, row_q, updating);
  assign first_event   = word_at(3, cycle, row_q, updating);
  assign second_event  = word_at(4, cycle, row_q, updating);
  assign write_event   = word_at(7, cycle, row_q, updating);

  always_comb begin
    group_read        = '0;
    group_write       = '0;
    group_addr        = '0;
    group_mask        = '0;
    load_a            = '0;
    load_sel          = '0;
    load_h            = '0;
    load_row          = 1'b0;
    setup             = '0;
    setup_xb          = '0;
    setup_forget      = '0;
    setup_round       = '0;
    setup_update      = '0;
    word              = 4'd0;
    hold_h            = 1'b0;
    update_write_pair = 1'b0;

    // Diagonal entry (i, i) of both class macros of the band
    if (issuing && kind == KIND_DIAG) begin
      group_read[{band[0], 1'b0}] = 1'b1;
      group_read[{band[0], 1'b1}] = 1'b1;
      group_addr = {diag_index, diag_index[4:1]};
      group_mask = diag_index[0] ? 2'b10 : 2'b01;
    end

    // Row factor, with yi(row) taken through the word selects, which no
    // word uses in cycle 1
    if (updating && cycle == 7'd1) begin
      load_row        = 1'b1;
      setup[0]        = 1'b1;
      setup_xb[0]     = 1'b1;
      setup_forget[0] = 1'b1;
      word            = row_q[4:1];
    end
    if (updating && cycle == 7'd4) begin
      hold_h = 1'b1;
    end
    if (updating && cycle == 7'd5) begin
      for (int l = 0; l < 2 * PAIRS; l++) begin
        load_h[l] = 1'b1;
      end
    end

    // Word passes a f + 2^15, then h yi(j) + 2^15 with the update sum
    if (read_event.hit) begin
      group_read[update_group] = 1'b1;
      group_addr = {row_q, read_event.w};
      group_mask = 2'b11;
    end
    if (first_event.hit) begin
      for (int c = 0; c < 2; c++) begin
        load_a[2 * first_event.pair + c]                         = 1'b1;
        load_sel[2 * first_event.pair + c][2 * update_group + c] = 1'b1;
        setup[2 * first_event.pair + c]                          = 1'b1;
        setup_forget[2 * first_event.pair + c]                   = 1'b1;
        setup_round[2 * first_event.pair + c]                    = 1'b1;
      end
    end
    if (second_event.hit) begin
      for (int c = 0; c < 2; c++) begin
        setup[2 * second_event.pair + c]        = 1'b1;
        setup_xb[2 * second_event.pair + c]     = 1'b1;
        setup_round[2 * second_event.pair + c]  = 1'b1;
        setup_update[2 * second_event.pair + c] = 1'b1;
      end
      word = second_event.w;
    end
    if (write_event.hit) begin
      group_write[update_group] = 1'b1;
      group_addr        = {write_event.previous ? row_q - 5'd1 : row_q, write_event.w};
      group_mask        = 2'b11;
      update_write_pair = write_event.pair;
    end
  end

  // Read-back fields of the update and diagonal reads
  assign group_back = (kind == KIND_UPDATE) ? 2'b11 : 2'b00;

  // ---------------------------------------------------------------------------
  // Root gate terms
  // ---------------------------------------------------------------------------

  // The registers above load only under these terms, and out_count != 0
  // covers its clear after a command.
  assign clock_needed = cmd_valid || active || cmd_done || (out_valid != 3'b000)
                     || (out_count != 9'd0) || v_valid || d_valid;

endmodule
