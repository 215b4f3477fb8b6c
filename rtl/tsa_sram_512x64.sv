module tsa_sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [8:0]  addr_q;
  logic [63:0] din_q;
  logic [63:0] bm_q;
  logic        read_pending_q;
  logic [63:0] dout;
  logic        gclk_in;
  logic        gclk_out;

  // input registers at the pin edge
  tsa_clock_gate u_gate_in (
    .clk     (clk),
    .enable  (req),
    .test_en (scan_en),
    .gclk    (gclk_in)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= req;
      wen_q <= req & write;
      ren_q <= req & ~write;
    end
  end

  always_ff @(posedge gclk_in or negedge rst_n) begin
    if (!rst_n) begin
      addr_q <= '0;
      din_q  <= '0;
      bm_q   <= '0;
    end else begin
      addr_q <= addr;
      din_q  <= wdata;
      bm_q   <= write ? wmask : 64'd0;
    end
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm_q),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // read data registered next to the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= ren_q;
    end
  end

  tsa_clock_gate u_gate_out (
    .clk     (clk),
    .enable  (read_pending_q),
    .test_en (scan_en),
    .gclk    (gclk_out)
  );

  always_ff @(posedge gclk_out or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= dout;
    end
  end

endmodule
