// Local copy of the sub-band's active-channel map.
module pbl_amap (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         update_valid,    // amap pin register
  input  logic [6:0]   update_index,
  input  logic         update_active,
  // verilator lint_off MULTIDRIVEN
  output logic [114:0] active       // each word is written on its own gated clock
  // verilator lint_on MULTIDRIVEN
);

  // Indices 115 to 127 only come with the flush after a time-stamp reset
  // and have no channel behind them.
  localparam int Channels = 115;
  localparam int WordBits = 16;
  localparam int Words    = (Channels + WordBits - 1) / WordBits;

  logic update;

  assign update = update_valid && update_index < 7'(Channels);

  // WORDS

  // Each word of 16 channels has its own gate, opened by a write to any of
  // its channels. The last word holds the three channels left over.
  for (genvar word = 0; word < Words; word++) begin : gen_word
    localparam int Low  = word * WordBits;
    localparam int Bits = Channels - Low < WordBits ? Channels - Low : WordBits;

    logic word_clk;

    pbl_cg u_cg_word (
      .clk    (clk),
      .rst_n  (rst_n),
      .en     (update && update_index[6:4] == 3'(word)),
      .test_en(scan_en),
      .gclk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        active[Low +: Bits] <= '0;
      end else begin
        for (int bit_index = 0; bit_index < Bits; bit_index++) begin
          if (update_index[3:0] == 4'(bit_index)) begin
            active[Low + bit_index] <= update_active;
          end
        end
      end
    end
  end

endmodule
