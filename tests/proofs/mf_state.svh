  // STATE OUTSIDE THE LANES
  always_comb begin
    assert (u_mutant.slot == u_gold.slot && u_mutant.dec_count == u_gold.dec_count);
    assert (u_mutant.hist == u_gold.hist);
    assert (u_mutant.u_cg_hist.u_cell.enable == u_gold.u_cg_hist.u_cell.enable);
    assert (u_mutant.diff0 == u_gold.diff0 && u_mutant.diff1 == u_gold.diff1);
    assert (u_mutant.code0 == u_gold.code0 && u_mutant.code1 == u_gold.code1);
    assert (u_mutant.acc == u_gold.acc);
    assert (u_mutant.m_last == u_gold.m_last && u_mutant.m_prev == u_gold.m_prev);
    assert (u_mutant.peak == u_gold.peak && u_mutant.d_neg == u_gold.d_neg);
    assert (u_mutant.abs_d == u_gold.abs_d && u_mutant.den == u_gold.den);
    assert (u_mutant.rem == u_gold.rem && u_mutant.quot == u_gold.quot && u_mutant.dq == u_gold.dq);
    assert (u_mutant.cand_valid == u_gold.cand_valid && u_mutant.cand_tc == u_gold.cand_tc
            && u_mutant.cand_amp == u_gold.cand_amp);
    assert (u_mutant.pulse_box == u_gold.pulse_box && u_mutant.pulse_min == u_gold.pulse_min);
    assert (u_mutant.gap_box == u_gold.gap_box && u_mutant.over_level == u_gold.over_level);
    assert (u_mutant.holdoff == u_gold.holdoff && u_mutant.modes_valid == u_gold.modes_valid);
    assert (u_mutant.modes_start == u_gold.modes_start && u_mutant.modes_end == u_gold.modes_end);
  end
