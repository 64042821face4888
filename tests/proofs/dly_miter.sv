module dly_miter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [7:0] in_i,
  input  logic [7:0] in_q,
  input  logic       mark,
  output logic       differ
);

  // DELAY LINES AS WRITTEN AND MUTATED
  // Both copies write the same packed words in the same cycles. The proof
  // follows one of those writes, chosen by mark, and requires that every
  // later read of that word in one copy is a read of it in the other.
  pbl_dly u_gold (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .in_i     (in_i),
    .in_q     (in_q),
    .out_valid(),
    .out_i    (),
    .out_q    ()
  );

  pbl_dly_mut u_mutant (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .in_i     (in_i),
    .in_q     (in_q),
    .out_valid(),
    .out_i    (),
    .out_q    ()
  );

  // FOLLOWED WORD
  logic       marked;
  logic [1:0] gold_bank;
  logic [8:0] gold_row;
  logic [1:0] mutant_bank;
  logic [8:0] mutant_row;
  logic       gold_overwritten;
  logic       mutant_overwritten;
  logic       take;

  assign take = mark && !marked && u_gold.write_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marked             <= 1'b0;
      gold_bank          <= '0;
      gold_row           <= '0;
      mutant_bank        <= '0;
      mutant_row         <= '0;
      gold_overwritten   <= 1'b0;
      mutant_overwritten <= 1'b0;
    end else if (take) begin
      marked      <= 1'b1;
      gold_bank   <= u_gold.bank;
      gold_row    <= u_gold.row;
      mutant_bank <= u_mutant.bank;
      mutant_row  <= u_mutant.row;
    end else if (marked) begin
      if (u_gold.write_slot && u_gold.bank == gold_bank && u_gold.row == gold_row) begin
        gold_overwritten <= 1'b1;
      end
      if (u_mutant.write_slot && u_mutant.bank == mutant_bank && u_mutant.row == mutant_row) begin
        mutant_overwritten <= 1'b1;
      end
    end
  end

  // COMPARISON
  logic gold_reads;
  logic mutant_reads;

  assign gold_reads = marked && !gold_overwritten && u_gold.read_slot
                   && u_gold.bank == gold_bank && u_gold.row == gold_row;
  assign mutant_reads = marked && !mutant_overwritten && u_mutant.read_slot
                     && u_mutant.bank == mutant_bank && u_mutant.row == mutant_row;

  assign differ = gold_reads != mutant_reads
               || u_gold.write_slot != u_mutant.write_slot
               || u_gold.read_slot != u_mutant.read_slot
               || u_gold.bank != u_mutant.bank
               || u_gold.ready != u_mutant.ready;

endmodule
