`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 1.111;

  // VERSION of the RTL under test; D1 reads 0x0001_0001 (+version=00010001)
  logic [31:0] version;

  initial
    if (!$value$plusargs("version=%h", version))
      version = 32'h0001_0000;
  localparam real BUS_PERIOD = 4.444;
  localparam int MAX_REPORTS = 20;
  localparam int FLIGHT_CYCLES = 16;

  // DUT PORTS
  logic clk_core;
  logic rst_core_n;
  logic hclk;
  logic hresetn;
  logic ing_valid [2];
  logic [511:0] ing_data [2];
  logic [5:0] ing_dest [2];
  logic [5:0] ing_len [2];
  logic ing_last [2];
  logic ing_ready [2];
  logic egr_valid [2];
  logic [511:0] egr_data [2];
  logic [5:0] egr_dest [2];
  logic [5:0] egr_len [2];
  logic egr_last [2];
  logic [63:0] crd_return [2];
  logic [127:0] col_code;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic hmastlock;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hready;
  logic hresp;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  seriema_voq dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .ing0_valid (ing_valid[0]),
    .ing0_data  (ing_data[0]),
    .ing0_dest  (ing_dest[0]),
    .ing0_len   (ing_len[0]),
    .ing0_last  (ing_last[0]),
    .ing0_ready (ing_ready[0]),
    .ing1_valid (ing_valid[1]),
    .ing1_data  (ing_data[1]),
    .ing1_dest  (ing_dest[1]),
    .ing1_len   (ing_len[1]),
    .ing1_last  (ing_last[1]),
    .ing1_ready (ing_ready[1]),
    .egr0_valid (egr_valid[0]),
    .egr0_data  (egr_data[0]),
    .egr0_dest  (egr_dest[0]),
    .egr0_len   (egr_len[0]),
    .egr0_last  (egr_last[0]),
    .egr1_valid (egr_valid[1]),
    .egr1_data  (egr_data[1]),
    .egr1_dest  (egr_dest[1]),
    .egr1_len   (egr_len[1]),
    .egr1_last  (egr_last[1]),
    .crd0_return(crd_return[0]),
    .crd1_return(crd_return[1]),
    .col_code   (col_code),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hmastlock  (hmastlock),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // The interconnect's default slave answers every data phase that is not this slave's
  logic bus_owner;

  assign hready = bus_owner ? hreadyout : 1'b1;

  always @(posedge hclk)
    if (hready === 1'b1)
      bus_owner <= (hsel === 1'b1);

  // REGISTERED VOQ STATE
  // One bit per entry: counts, weight or a flag unknown.
  logic [63:0] entry_unknown [2];
  logic [1:0] arbiter_unknown;

  for (genvar j = 0; j < 64; j++) begin : gen_entry_check
    assign entry_unknown[0][j] = $isunknown({dut.u_port0.u_table.gen_entry[j].u_entry.eligible,
                                             dut.u_port0.u_table.gen_entry[j].u_entry.last_unit,
                                             dut.u_port0.u_table.gen_entry[j].u_entry.weight,
                                             dut.u_port0.u_table.gen_entry[j].u_entry.len,
                                             dut.u_port0.u_table.gen_entry[j].u_entry.used,
                                             dut.u_port0.u_table.gen_entry[j].u_entry.flight});
    assign entry_unknown[1][j] = $isunknown({dut.u_port1.u_table.gen_entry[j].u_entry.eligible,
                                             dut.u_port1.u_table.gen_entry[j].u_entry.last_unit,
                                             dut.u_port1.u_table.gen_entry[j].u_entry.weight,
                                             dut.u_port1.u_table.gen_entry[j].u_entry.len,
                                             dut.u_port1.u_table.gen_entry[j].u_entry.used,
                                             dut.u_port1.u_table.gen_entry[j].u_entry.flight});
  end

  assign arbiter_unknown[0] = $isunknown({dut.u_port0.u_arbiter.grant, dut.u_port0.u_arbiter.grant_valid});
  assign arbiter_unknown[1] = $isunknown({dut.u_port1.u_arbiter.grant, dut.u_port1.u_arbiter.grant_valid});

  // CHECKS
  int faults;
  int core_checks;
  int bus_checks;
  int state_checks;
  bit core_armed;
  bit bus_armed;
  bit core_in_reset;
  bit bus_in_reset;

  function automatic void fault(string text);
    faults++;
    if (faults <= MAX_REPORTS)
      $error("%s", text);
  endfunction

  task automatic check_state(string when);
    state_checks++;
    for (int p = 0; p < 2; p++) begin
      if (entry_unknown[p] != '0)
        fault($sformatf("%s: port %0d VOQ entries with unknown state %h", when, p, entry_unknown[p]));
      if (arbiter_unknown[p])
        fault($sformatf("%s: port %0d arbiter grant unknown", when, p));
    end
  endtask

  // Sampled at the falling edge, half a cycle after the outputs moved
  always @(negedge clk_core)
    if (core_armed) begin
      core_checks++;
      for (int p = 0; p < 2; p++) begin
        if ($isunknown(ing_ready[p]) || $isunknown(egr_valid[p]))
          fault($sformatf("port %0d: ing_ready %b egr_valid %b at %0t", p, ing_ready[p], egr_valid[p], $realtime));
        if (core_in_reset && (ing_ready[p] !== 1'b0 || egr_valid[p] !== 1'b0))
          fault($sformatf("port %0d: ing_ready %b egr_valid %b in reset", p, ing_ready[p], egr_valid[p]));
      end
      if ($isunknown(scan_out) || scan_out !== 8'd0)
        fault($sformatf("scan_out %b at %0t", scan_out, $realtime));
    end

  int cells_out [2];

  always @(posedge clk_core)
    for (int p = 0; p < 2; p++)
      if (egr_valid[p] === 1'b1) begin
        cells_out[p]++;
        if (egr_dest[p] !== 6'(17 + 20 * p) || egr_data[p] !== {16{32'h5EC0_0001 + 32'(p)}})
          fault($sformatf("port %0d: cell sent to %0d with data %h", p, egr_dest[p], egr_data[p][31:0]));
      end

  always @(negedge hclk)
    if (bus_armed) begin
      bus_checks++;
      if ($isunknown({hreadyout, hresp}))
        fault($sformatf("hreadyout %b hresp %b at %0t", hreadyout, hresp, $realtime));
      if (bus_in_reset && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fault($sformatf("hreadyout %b hresp %b in reset", hreadyout, hresp));
    end

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    hclk = 1'b0;
    #(0.37);
    forever #(BUS_PERIOD / 2.0) hclk = ~hclk;
  end

  // STIMULUS
  // Control inputs are held at idle values; data inputs stay unknown except for the cells sent.
  initial begin
    faults = 0;
    cells_out = '{0, 0};
    core_checks = 0;
    bus_checks = 0;
    state_checks = 0;
    core_armed = 0;
    bus_armed = 0;
    core_in_reset = 0;
    bus_in_reset = 0;
    rst_core_n = 1'bx;
    hresetn = 1'bx;
    bus_owner = 1'b0;
    for (int p = 0; p < 2; p++) begin
      ing_valid[p] = 1'b0;
      ing_data[p] = 'x;
      ing_dest[p] = 'x;
      ing_len[p] = 'x;
      ing_last[p] = 1'bx;
      crd_return[p] = '0;
    end
    col_code = '0;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 'x;
    hwrite = 1'bx;
    hsize = 'x;
    hburst = 'x;
    hprot = 'x;
    hmastlock = 1'bx;
    hwdata = 'x;
    scan_en = 1'b0;
    scan_in = 'x;

    // both resets from an unknown start
    repeat (3)
      @(posedge clk_core);
    #(0.3);
    if (!$isunknown({egr_valid[0], egr_valid[1], hreadyout, entry_unknown[0][5]}))
      fault("outputs known before any reset: the simulation did not start from unknown state");
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        repeat (4)
          @(posedge clk_core);
        core_in_reset = 1;
        core_armed = 1;
        repeat (2 * FLIGHT_CYCLES - 4)
          @(posedge clk_core);
        check_state("core in reset");
        #(0.3);
        rst_core_n = 1'b1;
        @(posedge clk_core);
        core_in_reset = 0;
      end
      begin
        repeat (4)
          @(posedge hclk);
        bus_in_reset = 1;
        bus_armed = 1;
        repeat (6)
          @(posedge hclk);
        #(1.1);
        hresetn = 1'b1;
        @(posedge hclk);
        bus_in_reset = 0;
      end
    join

    // one cell into each port and one register read after the resets
    repeat (6)
      @(posedge clk_core);
    check_state("core after reset");
    send_cells();
    read_version();
    repeat (40)
      @(posedge clk_core);
    check_state("core after traffic");

    for (int p = 0; p < 2; p++)
      if (cells_out[p] != 1)
        fault($sformatf("port %0d sent %0d cells, 1 expected", p, cells_out[p]));
    if (core_checks < 40 || bus_checks < 10 || state_checks != 3)
      fault($sformatf("too few checks: %0d core, %0d bus, %0d state", core_checks, bus_checks, state_checks));
    if (faults == 0)
      $display("RESET X PASS: no unknown control output or VOQ state over %0d core and %0d bus cycles",
               core_checks, bus_checks);
    else
      $display("RESET X FAIL: %0d unknown or wrong values", faults);
    $finish;
  end

  task automatic send_cells();
    @(negedge clk_core);
    for (int p = 0; p < 2; p++) begin
      if (ing_ready[p] !== 1'b1)
        fault($sformatf("port %0d: ing_ready %b six cycles after the core reset", p, ing_ready[p]));
      ing_valid[p] = 1'b1;
      ing_data[p] = {16{32'h5EC0_0001 + 32'(p)}};
      ing_dest[p] = 6'(17 + 20 * p);
      ing_len[p] = 6'd63;
      ing_last[p] = 1'b1;
    end
    @(negedge clk_core);
    for (int p = 0; p < 2; p++) begin
      ing_valid[p] = 1'b0;
      ing_data[p] = 'x;
      ing_dest[p] = 'x;
      ing_len[p] = 'x;
      ing_last[p] = 1'bx;
    end
  endtask

  task automatic read_version();
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 12'h000;
    hwrite = 1'b0;
    hsize = 3'd2;
    do
      @(posedge hclk);
    while (hreadyout !== 1'b1);
    #(0.3);
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 'x;
    hwrite = 1'bx;
    hsize = 'x;
    do
      @(posedge hclk);
    while (hreadyout !== 1'b1);
    if (hresp !== 1'b0 || hrdata !== version)
      fault($sformatf("VERSION read after reset: hresp %b hrdata %h", hresp, hrdata));
  endtask

  // A stuck handshake must not hang the run
  initial begin
    #(400 * CORE_PERIOD);
    fault("time-out");
    $display("RESET X FAIL: time-out");
    $finish;
  end

endmodule
