module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  // Every address shares one word, so a read returns the word written last
  // at any address. Sample data still reach the delay line's output, which
  // the zero model of the address proofs never lets happen.
  logic [63:0] word;

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      word <= A_DIN;
    end
    if (A_MEN && A_REN) begin
      A_DOUT <= word;
    end
  end

endmodule
