// D1's change as logic over revision D's netlist, for the metal-only ECO.
module revd1_patch (
  input  logic            clk,
  input  logic [1:0][7:0] free_slots_n,    // QN of each port's free-slot register
  input  logic            req_sync_n,      // QN of the request synchronizer's second stage
  input  logic            req_armed_n,
  input  logic            bridge_ack_n,
  input  logic            core_rst_n,      // QN of the core reset register
  input  logic            bridge_write_n,
  input  logic [9:0]      bridge_addr_n,
  input  logic [7:0]      read_next,       // read-data register's next value as released
  output logic [7:0]      read_next_peak
);

  localparam logic [9:0] VERSION_WORD = 10'h000;
  localparam logic [9:0] PEAK0_WORD   = 10'h014;
  localparam logic [9:0] PEAK1_WORD   = 10'h01C;

  logic            rst;
  logic            request;
  logic [9:0]      word;
  logic [1:0]      restart;
  logic [1:0][7:0] occupancy;
  logic [1:0][7:0] peak_cells;

  // BRIDGE REQUEST, AS THE REGISTER BLOCK DECODES IT
  assign rst     = ~core_rst_n;
  assign request = ~req_sync_n && ~req_armed_n && bridge_ack_n && !rst;
  assign word    = ~bridge_addr_n;

  assign restart[0] = request && ~bridge_write_n && word == PEAK0_WORD;
  assign restart[1] = request && ~bridge_write_n && word == PEAK1_WORD;

  // PEAK OCCUPANCY
  always_comb
    for (int p = 0; p < 2; p++)
      occupancy[p] = 8'd128 - ~free_slots_n[p];

  always_ff @(posedge clk)
    if (rst)
      peak_cells <= '0;
    else
      for (int p = 0; p < 2; p++)
        if (restart[p] || occupancy[p] > peak_cells[p])
          peak_cells[p] <= occupancy[p];

  // READ DATA
  // The released read mux gives zero at all three words, so the new fields are ORed into its value.
  always_comb begin
    read_next_peak = read_next;
    if (request && word == PEAK0_WORD)
      read_next_peak = read_next_peak | peak_cells[0];
    if (request && word == PEAK1_WORD)
      read_next_peak = read_next_peak | peak_cells[1];
    if (request && word == VERSION_WORD)
      read_next_peak[0] = 1'b1;
  end

endmodule
