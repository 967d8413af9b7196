// Supply pad wrapper

module lec_pad_supply #(
  parameter string KIND = "VDD"
) ();

  // Keep the cells, since nothing reads them and synthesis would drop them
  if (KIND == "VDD") begin : g_pad
    (* keep *) sg13g2_IOPadVdd u_cell ();
  end else if (KIND == "VSS") begin : g_pad
    (* keep *) sg13g2_IOPadVss u_cell ();
  end else if (KIND == "IOVDD") begin : g_pad
    (* keep *) sg13g2_IOPadIOVdd u_cell ();
  end else if (KIND == "IOVSS") begin : g_pad
    (* keep *) sg13g2_IOPadIOVss u_cell ();
  end

endmodule
