// Revision tie cells

module lec_revision #(
  parameter logic [15:0] VALUE = 16'h0000
) (
  output logic [15:0] value
);

  logic [15:0] high;
  logic [15:0] low;

  // Place one tie-high and one tie-low cell per bit
  // Both cells of a bit stay in the netlist, so a later revision changes the bit by moving one short wire from
  // one output to the other, with no new cell.
  (* keep *) sg13g2_tiehi u_bit0_high (.L_HI(high[0]));
  (* keep *) sg13g2_tielo u_bit0_low (.L_LO(low[0]));
  (* keep *) sg13g2_tiehi u_bit1_high (.L_HI(high[1]));
  (* keep *) sg13g2_tielo u_bit1_low (.L_LO(low[1]));
  (* keep *) sg13g2_tiehi u_bit2_high (.L_HI(high[2]));
  (* keep *) sg13g2_tielo u_bit2_low (.L_LO(low[2]));
  (* keep *) sg13g2_tiehi u_bit3_high (.L_HI(high[3]));
  (* keep *) sg13g2_tielo u_bit3_low (.L_LO(low[3]));
  (* keep *) sg13g2_tiehi u_bit4_high (.L_HI(high[4]));
  (* keep *) sg13g2_tielo u_bit4_low (.L_LO(low[4]));
  (* keep *) sg13g2_tiehi u_bit5_high (.L_HI(high[5]));
  (* keep *) sg13g2_tielo u_bit5_low (.L_LO(low[5]));
  (* keep *) sg13g2_tiehi u_bit6_high (.L_HI(high[6]));
  (* keep *) sg13g2_tielo u_bit6_low (.L_LO(low[6]));
  (* keep *) sg13g2_tiehi u_bit7_high (.L_HI(high[7]));
  (* keep *) sg13g2_tielo u_bit7_low (.L_LO(low[7]));
  (* keep *) sg13g2_tiehi u_bit8_high (.L_HI(high[8]));
  (* keep *) sg13g2_tielo u_bit8_low (.L_LO(low[8]));
  (* keep *) sg13g2_tiehi u_bit9_high (.L_HI(high[9]));
  (* keep *) sg13g2_tielo u_bit9_low (.L_LO(low[9]));
  (* keep *) sg13g2_tiehi u_bit10_high (.L_HI(high[10]));
  (* keep *) sg13g2_tielo u_bit10_low (.L_LO(low[10]));
  (* keep *) sg13g2_tiehi u_bit11_high (.L_HI(high[11]));
  (* keep *) sg13g2_tielo u_bit11_low (.L_LO(low[11]));
  (* keep *) sg13g2_tiehi u_bit12_high (.L_HI(high[12]));
  (* keep *) sg13g2_tielo u_bit12_low (.L_LO(low[12]));
  (* keep *) sg13g2_tiehi u_bit13_high (.L_HI(high[13]));
  (* keep *) sg13g2_tielo u_bit13_low (.L_LO(low[13]));
  (* keep *) sg13g2_tiehi u_bit14_high (.L_HI(high[14]));
  (* keep *) sg13g2_tielo u_bit14_low (.L_LO(low[14]));
  (* keep *) sg13g2_tiehi u_bit15_high (.L_HI(high[15]));
  (* keep *) sg13g2_tielo u_bit15_low (.L_LO(low[15]));

  // Take each bit from the cell that gives its value
  assign value = (VALUE & high) | (~VALUE & low);

endmodule
