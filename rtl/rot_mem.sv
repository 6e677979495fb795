// ============================================================================
// rot_mem.sv   one 512x64 macro with its side registers
// ============================================================================

module rot_mem #(
  parameter int FIELDS = 2,
  parameter int ROWS   = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              test_mode,

  // Fill modes
  input  logic              fill_init,
  input  logic              fill_stress,
  input  logic [8:0]        fill_addr,
  input  logic              fill_phase,

  // Request, registered beside the macro. owner_busy is high whenever a
  // unit that can send a request is busy.
  input  logic              owner_busy,
  input  logic              req_read,
  input  logic              req_write,
  input  logic [8:0]        req_addr,
  input  logic [63:0]       req_data,
  input  logic [FIELDS-1:0] req_mask,
  input  logic [FIELDS-1:0] req_back,

  output logic [63:0]       rdata
);

  localparam int WIDTH = 64 / FIELDS;

  logic              ren_q;
  logic              wen_q;
  logic              rd_q;
  logic [8:0]        addr_q;
  logic [63:0]       din_q;
  logic [FIELDS-1:0] mask_q;
  logic [63:0]       bm;
  logic [63:0]       dout;

  logic              gclk_unit;
  logic              gclk_macro;
  logic              gclk_addr;
  logic              gclk_data;
  logic              gclk_read;

  // ---------------------------------------------------------------------------
  // Fill patterns
  // ---------------------------------------------------------------------------

  logic              any_fill;
  logic [8:0]        next_addr;
  logic [63:0]       next_data;
  logic [FIELDS-1:0] next_mask;
  logic              next_read;
  logic              next_write;
  logic [15:0]       unit_entry;

  assign any_fill = fill_init | fill_stress;

  // Eigenvector words hold V(i, j) of every band, with i = (a >> 5) + 16 m
  // and j = a & 31, so the diagonal is where the two indices meet.
  always_comb begin
    unit_entry = 16'd0;
    if (FIELDS == 4 && ({ROWS[0], fill_addr[8:5]} == fill_addr[4:0])) begin
      unit_entry = 16'd32767;
    end
  end

  always_comb begin
    next_read  = req_read;
    next_write = req_write;
    next_addr  = req_addr;
    next_data  = req_data;
    next_mask  = req_mask;
    if (fill_init) begin
      next_read  = 1'b0;
      next_write = 1'b1;
      next_addr  = fill_addr;
      next_data  = {4{unit_entry}};
      next_mask  = '1;
    end else if (fill_stress) begin
      next_read  = 1'b0;
      next_write = 1'b1;
      next_addr  = fill_phase ? 9'h155 : 9'h0aa;
      next_data  = fill_phase ? {16{4'h5}} : {16{4'ha}};
      next_mask  = '1;
    end
  end

  // ---------------------------------------------------------------------------
  // Root gate
  // ---------------------------------------------------------------------------

  // The fill modes and the owners cover every request, and the request
  // flags cover their own return to zero and the read data capture.
  logic unit_active;
  logic unit_en;

  assign unit_active = fill_init || fill_stress || owner_busy || ren_q || wen_q || rd_q;
  assign unit_en     = !rst_n || unit_active;

  clock_gate u_gate_unit (
    .clk     (clk),
    .en      (unit_en),
    .test_en (test_mode),
    .gclk    (gclk_unit)
  );

  // ---------------------------------------------------------------------------
  // Side registers
  // ---------------------------------------------------------------------------

  clock_gate u_gate_addr (
    .clk     (gclk_unit),
    .en      (next_read | next_write),
    .test_en (scan_en),
    .gclk    (gclk_addr)
  );

  clock_gate u_gate_data (
    .clk     (gclk_unit),
    .en      (next_write),
    .test_en (scan_en),
    .gclk    (gclk_data)
  );

  clock_gate u_gate_read (
    .clk     (gclk_unit),
    .en      (rd_q),
    .test_en (scan_en),
    .gclk    (gclk_read)
  );

  always_ff @(posedge gclk_unit or negedge rst_n) begin
    if (!rst_n) begin
      ren_q <= 1'b0;
      wen_q <= 1'b0;
      rd_q  <= 1'b0;
    end else begin
      ren_q <= next_read;
      wen_q <= next_write;
      rd_q  <= ren_q;
    end
  end

  always_ff @(posedge gclk_addr) begin
    addr_q <= next_addr;
    mask_q <= next_mask;
  end

  always_ff @(posedge gclk_data) begin
    din_q <= next_data;
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      bm[i] = mask_q[i / WIDTH];
    end
  end

  // Macro clock, passed only at the edges where the macro is enabled. A
  // macro edge with the enable low changes neither its contents nor its
  // output, so the proof drives the macro from the ungated clock.
  logic macro_en;
  logic clk_macro;

  assign macro_en = ren_q | wen_q;

  clock_gate u_gate_macro (
    .clk     (gclk_unit),
    .en      (macro_en),
    .test_en (test_mode),
    .gclk    (gclk_macro)
  );

  assign clk_macro = gclk_macro;  // proof: clk

  sram_512x64 u_sram (
    .clk  (clk_macro),
    .men  (macro_en),
    .wen  (wen_q),
    .ren  (ren_q),
    .addr (addr_q),
    .din  (din_q),
    .bm   (bm),
    .dout (dout)
  );

  // Read data is only registered here, because the macro output arrives
  // late in the cycle.
  always_ff @(posedge gclk_read) begin
    rdata <= dout;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // A read with write-back fields (req_back) launched k cycles ago has its
  // fields in flight until a write covering them is launched.
  function automatic logic covers(
    input logic              write,
    input logic [8:0]        write_addr,
    input logic [FIELDS-1:0] write_mask,
    input logic [8:0]        addr,
    input logic [FIELDS-1:0] need
  );
    return write && (write_addr == addr) && ((write_mask & need) == need);
  endfunction

  // Read to write-back of every entry at most 9 cycles
  property write_back_in_time;
    @(posedge clk) disable iff (any_fill)
    ($past(ren_q, 8) && (|$past(req_back, 9)))
    |->
    (covers(wen_q, addr_q, mask_q, $past(addr_q, 8), $past(req_back, 9))
     || covers($past(wen_q, 1), $past(addr_q, 1), $past(mask_q, 1), $past(addr_q, 8), $past(req_back, 9))
     || covers($past(wen_q, 2), $past(addr_q, 2), $past(mask_q, 2), $past(addr_q, 8), $past(req_back, 9))
     || covers($past(wen_q, 3), $past(addr_q, 3), $past(mask_q, 3), $past(addr_q, 8), $past(req_back, 9))
     || covers($past(wen_q, 4), $past(addr_q, 4), $past(mask_q, 4), $past(addr_q, 8), $past(req_back, 9))
     || covers($past(wen_q, 5), $past(addr_q, 5), $past(mask_q, 5), $past(addr_q, 8), $past(req_back, 9))
     || covers($past(wen_q, 6), $past(addr_q, 6), $past(mask_q, 6), $past(addr_q, 8), $past(req_back, 9))
     || covers($past(wen_q, 7), $past(addr_q, 7), $past(mask_q, 7), $past(addr_q, 8), $past(req_back, 9)));
  endproperty

  assert property (write_back_in_time)
    else $error("%m: entry not written back within 9 cycles of its read");

  // No read of an entry with a write in flight. For a read now, an earlier
  // write-back read k cycles ago on the same fields must already be covered.
  function automatic logic [FIELDS-1:0] overlap(
    input logic              read,
    input logic [8:0]        read_addr,
    input logic [FIELDS-1:0] back,
    input logic [8:0]        addr,
    input logic [FIELDS-1:0] use_mask
  );
    return (read && (read_addr == addr)) ? (back & use_mask) : '0;
  endfunction

  property no_read_in_flight_1;
    @(posedge clk) disable iff (any_fill)
    ren_q |-> (overlap($past(ren_q, 1), $past(addr_q, 1), $past(req_back, 2), addr_q, mask_q) == '0);
  endproperty

  property no_read_in_flight_2;
    @(posedge clk) disable iff (any_fill)
    (ren_q && |overlap($past(ren_q, 2), $past(addr_q, 2), $past(req_back, 3), addr_q, mask_q))
    |->
    covers($past(wen_q, 1), $past(addr_q, 1), $past(mask_q, 1), addr_q,
           overlap($past(ren_q, 2), $past(addr_q, 2), $past(req_back, 3), addr_q, mask_q));
  endproperty

  property no_read_in_flight_3;
    @(posedge clk) disable iff (any_fill)
    (ren_q && |overlap($past(ren_q, 3), $past(addr_q, 3), $past(req_back, 4), addr_q, mask_q))
    |->
    (covers($past(wen_q, 1), $past(addr_q, 1), $past(mask_q, 1), addr_q,
            overlap($past(ren_q, 3), $past(addr_q, 3), $past(req_back, 4), addr_q, mask_q))
     || covers($past(wen_q, 2), $past(addr_q, 2), $past(mask_q, 2), addr_q,
               overlap($past(ren_q, 3), $past(addr_q, 3), $past(req_back, 4), addr_q, mask_q)));
  endproperty

  property no_read_in_flight_4;
    @(posedge clk) disable iff (any_fill)
    (ren_q && |overlap($past(ren_q, 4), $past(addr_q, 4), $past(req_back, 5), addr_q, mask_q))
    |->
    (covers($past(wen_q, 1), $past(addr_q, 1), $past(mask_q, 1), addr_q,
            overlap($past(ren_q, 4), $past(addr_q, 4), $past(req_back, 5), addr_q, mask_q))
     || covers($past(wen_q, 2), $past(addr_q, 2), $past(mask_q, 2), addr_q,
               overlap($past(ren_q, 4), $past(addr_q, 4), $past(req_back, 5), addr_q, mask_q))
     || covers($past(wen_q, 3), $past(addr_q, 3), $past(mask_q, 3), addr_q,
               overlap($past(ren_q, 4), $past(addr_q, 4), $past(req_back, 5), addr_q, mask_q)));
  endproperty

  property no_read_in_flight_5;
    @(posedge clk) disable iff (any_fill)
    (ren_q && |overlap($past(ren_q, 5), $past(addr_q, 5), $past(req_back, 6), addr_q, mask_q))
    |->
    (covers($past(wen_q, 1), $past(addr_q, 1), $past(mask_q, 1), addr_q,
            overlap($past(ren_q, 5), $past(addr_q, 5), $past(req_back, 6), addr_q, mask_q))
     || covers($past(wen_q, 2), $past(addr_q, 2), $past(mask_q, 2), addr_q,
               overlap($past(ren_q, 5), $past(addr_q, 5), $past(req_back, 6), addr_q, mask_q))
     || covers($past(wen_q, 3), $past(addr_q, 3), $past(mask_q, 3), addr_q,
               overlap($past(ren_q, 5), $past(addr_q, 5), $past(req_back, 6), addr_q, mask_q))
     || covers($past(wen_q, 4), $past(addr_q, 4), $past(mask_q, 4), addr_q,
               overlap($past(ren_q, 5), $past(addr_q, 5), $past(req_back, 6), addr_q, mask_q)));
  endproperty

  property no_read_in_flight_6;
    @(posedge clk) disable iff (any_fill)
    (ren_q && |overlap($past(ren_q, 6), $past(addr_q, 6), $past(req_back, 7), addr_q, mask_q))
    |->
    (covers($past(wen_q, 1), $past(addr_q, 1), $past(mask_q, 1), addr_q,
            overlap($past(ren_q, 6), $past(addr_q, 6), $past(req_back, 7), addr_q, mask_q))
     || covers($past(wen_q, 2), $past(addr_q, 2), $past(mask_q, 2), addr_q,
               overlap($past(ren_q, 6), $past(addr_q, 6), $past(req_back, 7), addr_q, mask_q))
     || covers($past(wen_q, 3), $past(addr_q, 3), $past(mask_q, 3), addr_q,
               overlap($past(ren_q, 6), $past(addr_q, 6), $past(req_back, 7), addr_q, mask_q))
     || covers($past(wen_q, 4), $past(addr_q, 4), $past(mask_q, 4), addr_q,
               overlap($past(ren_q, 6), $past(addr_q, 6), $past(req_back, 7), addr_q, mask_q))
     || covers($past(wen_q, 5), $past(addr_q, 5), $past(mask_q, 5), addr_q,
               overlap($past(ren_q, 6), $past(addr_q, 6), $past(req_back, 7), addr_q, mask_q)));
  endproperty

  property no_read_in_flight_7;
    @(posedge clk) disable iff (any_fill)
    (ren_q && |overlap($past(ren_q, 7), $past(addr_q, 7), $past(req_back, 8), addr_q, mask_q))
    |->
    (covers($past(wen_q, 1), $past(addr_q, 1), $past(mask_q, 1), addr_q,
            overlap($past(ren_q, 7), $past(addr_q, 7), $past(req_back, 8), addr_q, mask_q))
     || covers($past(wen_q, 2), $past(addr_q, 2), $past(mask_q, 2), addr_q,
               overlap($past(ren_q, 7), $past(addr_q, 7), $past(req_back, 8), addr_q, mask_q))
     || covers($past(wen_q, 3), $past(addr_q, 3), $past(mask_q, 3), addr_q,
               overlap($past(ren_q, 7), $past(addr_q, 7), $past(req_back, 8), addr_q, mask_q))
     || covers($past(wen_q, 4), $past(addr_q, 4), $past(mask_q, 4), addr_q,
               overlap($past(ren_q, 7), $past(addr_q, 7), $past(req_back, 8), addr_q, mask_q))
     || covers($past(wen_q, 5), $past(addr_q, 5), $past(mask_q, 5), addr_q,
               overlap($past(ren_q, 7), $past(addr_q, 7), $past(req_back, 8), addr_q, mask_q))
     || covers($past(wen_q, 6), $past(addr_q, 6), $past(mask_q, 6), addr_q,
               overlap($past(ren_q, 7), $past(addr_q, 7), $past(req_back, 8), addr_q, mask_q)));
  endproperty

  assert property (no_read_in_flight_1)
    else $error("%m: read of an entry with a write in flight (1 cycle)");
  assert property (no_read_in_flight_2)
    else $error("%m: read of an entry with a write in flight (2 cycles)");
  assert property (no_read_in_flight_3)
    else $error("%m: read of an entry with a write in flight (3 cycles)");
  assert property (no_read_in_flight_4)
    else $error("%m: read of an entry with a write in flight (4 cycles)");
  assert property (no_read_in_flight_5)
    else $error("%m: read of an entry with a write in flight (5 cycles)");
  assert property (no_read_in_flight_6)
    else $error("%m: read of an entry with a write in flight (6 cycles)");
  assert property (no_read_in_flight_7)
    else $error("%m: read of an entry with a write in flight (7 cycles)");

endmodule
