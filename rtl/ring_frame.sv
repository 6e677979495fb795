// ============================================================================
// ring_frame.sv   ring delay line and frame decoder
// ============================================================================

module ring_frame (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        ring_din,
  output logic        ring_dout,

  // Register access
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  output logic        write_strobe,
  output logic [7:0]  write_address,
  output logic [31:0] write_data
);

  localparam logic [5:0] HOP_LAST     = 6'd4;
  localparam logic [5:0] WRITE_BIT    = 6'd5;
  localparam logic [5:0] ADDRESS_LAST = 6'd15;
  localparam logic [5:0] DATA_FIRST   = 6'd16;
  localparam logic [5:0] FRAME_LAST   = 6'd47;

  logic [15:0] line;
  logic        busy;
  logic [5:0]  bit_index;
  logic        in_frame;
  logic [5:0]  index;
  logic        selected;
  logic        write;
  logic [7:0]  address;
  logic [30:0] data;
  logic [31:0] read_shift;
  logic        read_strobe;
  logic        replying;
  logic        header_en;
  logic        data_en;
  logic        reply_en;
  logic        gclk_header;
  logic        gclk_data;
  logic        gclk_reply;

  // ==========================================================================
  // Frame position
  // ==========================================================================

  // Fields are decoded from ring_din at the edge that samples them. A one
  // outside a frame is a start bit.
  assign in_frame = busy || ring_din;
  assign index = busy ? bit_index : 6'd0;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      bit_index <= 6'd0;
    end else if (in_frame) begin
      busy <= index != FRAME_LAST;
      bit_index <= index + 6'd1;
    end
  end

  // ==========================================================================
  // Header fields
  // ==========================================================================

  // The gates of the fields decode busy and bit_index alone. The index is
  // zero outside a frame, so these equal the fields' own load conditions
  // and no enable depends on ring_din.
  assign header_en = !rst_n || (busy && bit_index >= HOP_LAST && bit_index <= ADDRESS_LAST);

  clock_gate u_gate_header (
    .clk     (ring_clk),
    .en      (header_en),
    .test_en (test_mode),
    .gclk    (gclk_header)
  );

  always_ff @(posedge gclk_header or negedge rst_n) begin
    if (!rst_n) begin
      selected <= 1'b0;
      write <= 1'b0;
      address <= 8'd0;
    end else if (in_frame) begin
      if (index == HOP_LAST) begin
        selected <= {line[2:0], ring_din} == 4'd0;
      end

      if (index == WRITE_BIT) begin
        write <= ring_din;
      end

      if (index > WRITE_BIT && index <= ADDRESS_LAST) begin
        address <= {address[6:0], ring_din};
      end
    end
  end

  // ==========================================================================
  // Data field
  // ==========================================================================

  assign read_address = {address[6:0], ring_din};
  assign read_strobe = busy && bit_index == ADDRESS_LAST && selected && !write;
  assign replying = busy && bit_index >= DATA_FIRST && selected && !write;

  assign write_strobe = busy && bit_index == FRAME_LAST && selected && write;
  assign write_address = address;
  assign write_data = {data, ring_din};

  assign data_en = !rst_n || (busy && bit_index >= DATA_FIRST);

  clock_gate u_gate_data (
    .clk     (ring_clk),
    .en      (data_en),
    .test_en (test_mode),
    .gclk    (gclk_data)
  );

  always_ff @(posedge gclk_data or negedge rst_n) begin
    if (!rst_n) begin
      data <= 31'd0;
    end else if (in_frame && index >= DATA_FIRST) begin
      data <= {data[29:0], ring_din};
    end
  end

  // Read reply

  assign reply_en = !rst_n || read_strobe || replying;

  clock_gate u_gate_reply (
    .clk     (ring_clk),
    .en      (reply_en),
    .test_en (test_mode),
    .gclk    (gclk_reply)
  );

  always_ff @(posedge gclk_reply or negedge rst_n) begin
    if (!rst_n) begin
      read_shift <= 32'd0;
    end else if (read_strobe) begin
      read_shift <= read_data;
    end else if (replying) begin
      read_shift <= {read_shift[30:0], 1'b0};
    end
  end

  // ==========================================================================
  // Delay line
  // ==========================================================================

  // Sixteen flops from ring_din to ring_dout. The hop field is written back
  // decremented as its last bit enters, and a read reply takes the place of
  // the data bits.
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= 16'd0;
    end else begin
      line <= {line[14:0], ring_din};

      if (replying) begin
        line[0] <= read_shift[31];
      end

      if (in_frame && index == HOP_LAST) begin
        line[3:0] <= {line[2:0], ring_din} - 4'd1;
      end
    end
  end

  assign ring_dout = line[15];

endmodule
