// A chip whose IRQ_N comes from a register without reset, loaded only by a
// capture request: it stays unknown after reset, which the reset check must
// report. The other outputs are driven from reset registers.
module oderzo (
  input  [1:0] FE_I,
  input  [1:0] FE_Q,
  input        FE_CLK,
  output       FE_EN,
  input        RST_N,
  input        CAPTURE,
  input        SCLK,
  input        CS_N,
  input        MOSI,
  output       MISO,
  output       IRQ_N,
  input        CORE_CLK,
  input        TEST_MODE,
  input        SCAN_EN,
  input  [3:0] SCAN_IN,
  output [3:0] SCAN_OUT
);

  reg irq_n;
  reg fe_en;

  always @(posedge CORE_CLK) begin
    if (CAPTURE) begin
      irq_n <= 1'b1;
    end
  end

  always @(posedge CORE_CLK or negedge RST_N) begin
    if (!RST_N) begin
      fe_en <= 1'b0;
    end else begin
      fe_en <= fe_en;
    end
  end

  assign IRQ_N = irq_n;
  assign FE_EN = fe_en;
  assign MISO = 1'b0;
  assign SCAN_OUT = 4'b0000;

endmodule
