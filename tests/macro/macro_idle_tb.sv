// ============================================================================
// macro_idle_tb.sv   macro edges with the enable low change nothing
// ============================================================================

`timescale 1ns/1ps

module macro_idle_tb;

  localparam int IDLE_EDGES = 4000;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // Macros

  logic        men_a, wen_a, ren_a;
  logic [7:0]  addr_a;
  logic [47:0] din_a, bm_a, dout_a;
  logic        men_b, wen_b, ren_b;
  logic [8:0]  addr_b;
  logic [63:0] din_b, bm_b, dout_b;

  sram_256x48 u_small (
    .clk (clk), .men (men_a), .wen (wen_a), .ren (ren_a),
    .addr (addr_a), .din (din_a), .bm (bm_a), .dout (dout_a)
  );

  sram_512x64 u_large (
    .clk (clk), .men (men_b), .wen (wen_b), .ren (ren_b),
    .addr (addr_b), .din (din_b), .bm (bm_b), .dout (dout_b)
  );

  logic [47:0] image_a [256];
  logic [63:0] image_b [512];
  int          errors = 0;
  bit          enable_in_idle;

  task automatic access(input bit write_a, input bit read_a, input int a,
                        input bit write_b, input bit read_b, input int b);
    @(negedge clk);
    men_a = write_a | read_a;
    wen_a = write_a;
    ren_a = read_a;
    addr_a = 8'(a);
    din_a = {$urandom, $urandom};
    bm_a = '1;
    men_b = write_b | read_b;
    wen_b = write_b;
    ren_b = read_b;
    addr_b = 9'(b);
    din_b = {$urandom, $urandom};
    bm_b = '1;
    if (write_a) image_a[a] = din_a;
    if (write_b) image_b[b] = din_b;
  endtask

  task automatic check_read(input int a, input int b);
    access(1'b0, 1'b1, a, 1'b0, 1'b1, b);
    @(negedge clk);
    men_a = 1'b0;
    men_b = 1'b0;
    if (dout_a !== image_a[a]) begin
      errors++;
      $display("macro_idle: 256x48 address %0d reads %h, written %h", a, dout_a, image_a[a]);
    end
    if (dout_b !== image_b[b]) begin
      errors++;
      $display("macro_idle: 512x64 address %0d reads %h, written %h", b, dout_b, image_b[b]);
    end
  endtask

  initial begin
    logic [47:0] held_a;
    logic [63:0] held_b;

    enable_in_idle = $test$plusargs("enable_in_idle");
    {men_a, wen_a, ren_a, men_b, wen_b, ren_b} = '0;
    {addr_a, din_a, bm_a, addr_b, din_b, bm_b} = '0;

    // Fill both macros
    for (int i = 0; i < 512; i++) begin
      access(i < 256, 1'b0, i % 256, 1'b1, 1'b0, i);
    end
    check_read(17, 301);
    held_a = dout_a;
    held_b = dout_b;

    // Edges with the enable low and every other input moving
    for (int i = 0; i < IDLE_EDGES; i++) begin
      @(negedge clk);
      men_a = enable_in_idle && i == IDLE_EDGES / 2;
      men_b = enable_in_idle && i == IDLE_EDGES / 2;
      {wen_a, ren_a, wen_b, ren_b} = 4'($urandom);
      addr_a = 8'($urandom);
      addr_b = 9'($urandom);
      din_a = {$urandom, $urandom};
      din_b = {$urandom, $urandom};
      bm_a = {$urandom, $urandom};
      bm_b = {$urandom, $urandom};
      if (men_a) begin
        {wen_a, wen_b, bm_a, bm_b} = {2'b11, 48'hffffffffffff, 64'hffffffffffffffff};
      end
      @(posedge clk);
      #1;
      if (dout_a !== held_a || dout_b !== held_b) begin
        errors++;
        $display("macro_idle: output moved at idle edge %0d (256x48 %h, 512x64 %h)", i, dout_a, dout_b);
        held_a = dout_a;
        held_b = dout_b;
      end
    end

    // Contents after the idle edges
    @(negedge clk);
    {men_a, men_b} = '0;
    for (int i = 0; i < 512; i++) begin
      check_read(i % 256, i);
    end

    $display("macro_idle: %0d idle edges, %0d addresses read back, %0d errors", IDLE_EDGES, 512, errors);
    if (errors == 0) begin
      $display("MACRO IDLE PASS");
    end else begin
      $error("MACRO IDLE FAIL");
    end
    $finish;
  end

endmodule
