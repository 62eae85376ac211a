// Held bridge address that reads neither VERSION nor a PEAK register.
module held_address (
  input logic [9:0] bridge_addr
);

  // Word addresses of 0x000, 0x050 and 0x070, the reads that D1 changes
  always_comb
    assume (bridge_addr != 10'h000 && bridge_addr != 10'h014 && bridge_addr != 10'h01C);

endmodule

bind core_regs held_address u_held_address (.bridge_addr(bridge_addr));
