`timescale 1ns/1ps

module seriema_voq_tb;

  import seriema_voq_model_pkg::*;
  import seriema_voq_tb_pkg::*;

  localparam int NUM_THRESH = 3;
  localparam int FLIGHT_CYCLES = 16;
  localparam int MAX_ERRORS = 10;

  // CLOCKS AND RESETS
  real core_period;
  real core_high;
  real core_low;
  real ahb_period;
  real ahb_phase;
  logic clk_core;
  logic hclk;
  logic rst_core_n;
  logic hresetn;

  // DUT PORTS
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
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic bus_owner;

  // AHB inputs for the next edge
  typedef struct {
    logic sel;
    logic [11:0] addr;
    logic [1:0] trans;
    logic write;
    logic [2:0] size;
    logic [2:0] burst;
    logic [3:0] prot;
    logic lock;
    logic [31:0] wdata;
  } bus_pins_t;
  bus_pins_t bus_next;

  // The interconnect's default slave answers every data phase that is not this slave's
  assign hready = bus_owner ? hreadyout : 1'b1;

  always @(posedge hclk)
    if (hready === 1'b1)
      bus_owner <= (hsel === 1'b1);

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

  typedef int voq_list_t[$];

  // BENCH STATE
  string test_name;
  int seed;
  int errors;
  bit finished;
  int watchdog_cycles;
  random_source test_rng;
  random_source core_rng;
  random_source bus_rng;
  seriema_voq_model model;
  ingress_source source [2];
  crossbar_port xbar [2];
  event core_tick;
  event bus_tick;
  longint core_fall_ps;              // falling edge of each clock, as scheduled at its rising edge
  longint bus_fall_ps;
  longint core_fell_ps;              // and as it took place
  longint bus_fell_ps;
  longint core_cycle_ps;             // time of the latest cycle of each side
  longint bus_cycle_ps;

  // core side
  realtime core_edge_time;
  bit core_pin;
  int edge_no;
  bit pin_prev;
  int reset_low_edge;
  int reset_high_edge;
  realtime core_assert_time;
  realtime core_entered_time;        // edge at which the core takes reset
  realtime core_release_time;        // edge at which the core leaves reset
  bit ready_prev [2];
  bit drive_valid [2];
  cell_t drive_cell [2];
  bit [63:0] drive_credit [2];
  bit [127:0] drive_column;
  int column_mode;                   // 0 fixed, 1 a few columns move each cycle, 2 all columns random, 3 alternate
  bit [127:0] column_fixed;
  bit [127:0] column_other;          // every other cycle in mode 3
  int egress_edges [2][VOQS][$];     // edges at which the crossbar took each cell, by VOQ
  int accept_edge [longint];
  bit accept_idle [longint];
  bit measure_latency;
  int worst_idle_latency;
  int idle_cells;
  int window_from;
  int window_to;
  int window_cells [2];
  int depth_log [$];                 // highest credit depth that any model state holds, by edge
  bit short_reset_allowed;           // only for the run that breaks the reset rule on purpose
  int old_late_seen [2];

  // tie survey
  localparam int STORM_CHANGE = 50;  // percent of cycles that draw a new layout of column levels in mode 4
  localparam int STORM_SIZE = 6;     // most columns at the lowest level of a layout
  localparam int CLASSES = 4 * (NUM_THRESH + 1);
  localparam int TIE_SAME = 0;       // last grant in the same class
  localparam int TIE_LEVEL = 1;      // same level, other count
  localparam int TIE_COUNT = 2;      // same count, other level
  localparam int TIE_OTHER = 3;      // other level and count, or no grant
  bit survey_ties;
  int next_class [2];                // class of the grant the model expects at the next edge, -1 none, -2 unknown
  int last_class [2];                // class of the grant registered at the latest edge
  int tie_total [2][4][CLASSES];     // ties by port, relation to the last grant, class
  bit [63:0] tie_decided [2][2][2][CLASSES];   // VOQs whose mask bit decided a tie: port, same class, bit, class
  int reset_tie [2][CLASSES];        // lowest tied VOQ of the first grant in each class since the core reset
  bit reset_tie_clash;

  // bus side
  int bus_low_edges;
  int bus_high_edges;
  bit bus_was_low;
  int bus_hold_off;                  // high edges needed before a new address phase
  bit [11:0] queue_addr [$];
  bit [31:0] queue_data [$];
  bit queue_write [$];
  bit [2:0] queue_size [$];
  bit [1:0] queue_trans [$];
  bit queue_sel [$];
  int queue_id [$];
  int bus_next_id;
  bit bus_done [int];
  bit bus_error [int];
  bit [31:0] bus_rdata [int];
  bit phase_active;
  int phase_id;
  bit [11:0] phase_addr;
  bit [31:0] phase_data;
  bit phase_write;
  bit [2:0] phase_size;
  realtime phase_from;
  int phase_waits;
  bit phase_error_first;
  int phase_seq;
  int phase_held;                    // k when the address phase was sampled at edge r + k < r + 3, else 0
  int phase_high_edges [int];        // high hresetn edges before the address phase of each access
  realtime phase_from_log [int];
  bit idle_phase;
  int idle_phase_id;
  int aborted_seq;
  int bus_okay_count;
  int bus_error_count;

  // REPORTING
  function void fail(string msg);
    errors++;
    $display("BENCH ERROR at %0t ns, core edge %0d: %s", $realtime, edge_no, msg);
    $error("%s", msg);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // SAMPLED AT THE EDGES
  always @(posedge clk_core) begin
    core_edge_time = $realtime;
    core_pin = rst_core_n;
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      bus_low_edges++;
      bus_high_edges = 0;
    end else begin
      bus_high_edges++;
      bus_low_edges = 0;
    end
  end

  // TIE SURVEY
  // Ties among the valid leaves of every model state, for the grant at the next edge. A VOQ's mask bit
  // decided a tie when flipping that bit alone would move the grant. The first tie in a class after a core
  // reset is the one whose mask is still all ones.
  function automatic int tie_winner(voq_list_t tied, bit [63:0] mask);
    foreach (tied[i])
      if (mask[tied[i]])
        return tied[i];
    return tied[0];
  endfunction

  function automatic void tie_survey();
    voq_port_model port;
    voq_list_t tied;
    bit single;
    bit same;
    bit [63:0] mask;
    int top;
    int c;
    int winner;
    int kind;

    if (model.in_reset_at(model.edge_index)) begin
      for (int p = 0; p < 2; p++) begin
        last_class[p] = -1;
        next_class[p] = -1;
        for (int k = 0; k < CLASSES; k++)
          reset_tie[p][k] = -1;
      end
      return;
    end

    // with several model states the class of the last grant is left unknown
    single = model.hyps.size() == 1;
    for (int p = 0; p < 2; p++) begin
      if (!single)
        last_class[p] = -2;
      else if (model.hyps[0].port[p].grant < 0)
        last_class[p] = -1;
      else
        last_class[p] = next_class[p];
      next_class[p] = single ? -1 : -2;
    end

    foreach (model.hyps[h])
      for (int p = 0; p < 2; p++) begin
        port = model.hyps[h].port[p];
        top = -1;
        tied.delete();
        for (int j = 0; j < VOQS; j++)
          if (port.leaf_valid(j, model.hyps[h].hold) && port.weight[j] >= top) begin
            if (port.weight[j] > top)
              tied.delete();
            top = port.weight[j];
            tied.push_back(j);
          end
        if (top < 0)
          continue;
        c = port.weight_class(top);
        if (single)
          next_class[p] = c;
        if (tied.size() < 2 || port.open_bits[c] != 0)
          continue;
        mask = port.masks[c];

        // first tie since the reset
        if (mask == '1) begin
          if (reset_tie[p][c] < 0)
            reset_tie[p][c] = tied[0];
          else if (reset_tie[p][c] != tied[0])
            reset_tie_clash = 1;
        end

        if (!single || last_class[p] == -2)
          continue;
        same = last_class[p] == c;
        if (same)
          kind = TIE_SAME;
        else if (last_class[p] >= 0 && last_class[p] / (NUM_THRESH + 1) == c / (NUM_THRESH + 1))
          kind = TIE_LEVEL;
        else if (last_class[p] >= 0 && last_class[p] % (NUM_THRESH + 1) == c % (NUM_THRESH + 1))
          kind = TIE_COUNT;
        else
          kind = TIE_OTHER;
        tie_total[p][kind][c]++;
        winner = tie_winner(tied, mask);
        foreach (tied[i])
          if (tie_winner(tied, mask ^ (64'd1 << tied[i])) != winner)
            tie_decided[p][same][mask[tied[i]]][c][tied[i]] = 1'b1;
      end
  endfunction

  // CORE CYCLE
  // Runs at the falling edge: outputs after the rising edge are seen, and the
  // inputs for the next rising edge are driven.
  function automatic void core_cycle();
    bit [1:0] accept;
    bit [1:0] seen_valid;
    bit [1:0] seen_ready;
    bit [1:0] unknown;
    cell_t seen_cell [2];
    cell_t offered [2];
    bit [63:0] credit [2];
    string msg;
    longint key;
    int latency;
    int count;
    int column;
    int limit;
    int storm_level;
    bit [1:0] level;
    bit [31:0] word;

    edge_no++;
    for (int p = 0; p < 2; p++) begin
      unknown[p] = $isunknown(ing_ready[p]) || $isunknown(egr_valid[p]);
      seen_ready[p] = (ing_ready[p] === 1'b1);
      seen_valid[p] = (egr_valid[p] === 1'b1);
      seen_cell[p] = {egr_data[p], egr_dest[p], egr_len[p], egr_last[p]};
      if (seen_valid[p] && $isunknown({egr_data[p], egr_dest[p], egr_len[p], egr_last[p]}))
        unknown[p] = 1;
      accept[p] = drive_valid[p] && ready_prev[p];
      offered[p] = drive_cell[p];
      credit[p] = drive_credit[p];
    end

    // reset edges; the crossbar flush goes with the core reset
    if (!core_pin && pin_prev) begin
      reset_low_edge = edge_no;
      core_entered_time = 1.0e12;
      core_release_time = 1.0e12;
      xbar[0].flush_start(edge_no);
      xbar[1].flush_start(edge_no);
    end
    if (core_pin && !pin_prev) begin
      reset_high_edge = edge_no;
      xbar[0].flush_end();
      xbar[1].flush_end();
      if (reset_high_edge - reset_low_edge < 2 * FLIGHT_CYCLES) begin
        if (short_reset_allowed)
          $display("core reset of %0d cycles, shorter than the 2F = %0d that the specification requires",
                   reset_high_edge - reset_low_edge, 2 * FLIGHT_CYCLES);
        else
          fail($sformatf("testbench drove a core reset of %0d cycles, shorter than 2F = %0d",
                         reset_high_edge - reset_low_edge, 2 * FLIGHT_CYCLES));
      end
    end
    if (!core_pin && edge_no == reset_low_edge + 3)
      core_entered_time = core_edge_time;
    if (core_pin && edge_no == reset_high_edge + 3 && reset_high_edge > reset_low_edge) begin
      core_release_time = core_edge_time;
      for (int p = 0; p < 2; p++)
        if (xbar[p].flush_returns != 0)
          $display("core reset of %0d cycles: port %0d got %0d credits back from the flush, the last at edge t + %0d",
                   reset_high_edge - reset_low_edge, p, xbar[p].flush_returns, xbar[p].flush_last - reset_low_edge);
    end
    pin_prev = core_pin;

    msg = model.step_edge(core_edge_time, core_pin, accept, offered, credit, drive_column, seen_valid, seen_cell,
                          seen_ready, unknown);
    if (msg.len() != 0)
      fail(msg);
    if (survey_ties)
      tie_survey();

    for (int p = 0; p < 2; p++) begin
      if (accept[p]) begin
        key = {32'(p), offered[p].data[31:0]};
        accept_edge[key] = edge_no;
        accept_idle[key] = model.idle_voq(p, int'(offered[p].dest));
      end

      // crosspoints take the cell at the next edge
      if (seen_valid[p] && model.reset_seen && edge_no >= model.first_reset_edge + 3) begin
        if (edge_no >= window_from && edge_no < window_to)
          window_cells[p]++;
        egress_edges[p][seen_cell[p].dest].push_back(edge_no + 1);
        key = {32'(p), seen_cell[p].data[31:0]};
        if (accept_edge.exists(key)) begin
          latency = edge_no + 1 - accept_edge[key];
          if (measure_latency && accept_idle[key]) begin
            idle_cells++;
            if (latency > worst_idle_latency)
              worst_idle_latency = latency;
          end
          accept_edge.delete(key);
          accept_idle.delete(key);
        end
        column = int'(seen_cell[p].dest);
        count = xbar[p].receive(column, edge_no + 1);
        limit = 0;
        for (int k = edge_no - 5; k <= edge_no - 3; k++)
          if (k >= 0 && depth_log[k] > limit)
            limit = depth_log[k];
        if (count > limit)
          fail($sformatf("port %0d: grant to column %0d with %0d credits in use, credit depth %0d", p, column, count,
                         limit));
      end
    end

    // cells in the buffer are lost with the core reset
    if (!core_pin) begin
      accept_edge.delete();
      accept_idle.delete();
    end
    depth_log.push_back(model.max_depth());

    // next inputs
    for (int p = 0; p < 2; p++) begin
      source[p].advance(accept[p]);
      drive_valid[p] = source[p].offering;
      // Drawn apart from the replication, which one simulator evaluates whichever branch is taken
      if (source[p].offering) begin
        drive_cell[p] = source[p].current;
      end else begin
        word = core_rng.next();
        drive_cell[p] = cell_t'({16{word}});
      end
      // the core ignores returns sampled at edges t + 3 to r + 2
      drive_credit[p] = xbar[p].returns(edge_no + 1, model.pin_at(edge_no - 2));
      if (xbar[p].fault.len() != 0) begin
        fail($sformatf("port %0d: %s", p, xbar[p].fault));
        xbar[p].fault = "";
      end
      if (xbar[p].old_late != old_late_seen[p]) begin
        old_late_seen[p] = xbar[p].old_late;
        if (!short_reset_allowed)
          fail($sformatf("port %0d: a credit of the old traffic reached the core after the reset", p));
      end
      ready_prev[p] = seen_ready[p];
    end
    case (column_mode)
      1: begin
        repeat (2) begin
          level = 2'(core_rng.below(4));
          drive_column[2*core_rng.below(64) +: 2] = level;
        end
      end
      2: begin
        for (int k = 0; k < 4; k++)
          drive_column[32*k +: 32] = core_rng.next();
      end
      3:
        drive_column = edge_no[0] ? column_other : column_fixed;
      4: begin
        if (core_rng.chance(STORM_CHANGE)) begin
          storm_level = core_rng.below(4);
          for (int j = 0; j < VOQS; j++)
            drive_column[2*j +: 2] = (storm_level == 3) ? 2'd3 : 2'(core_rng.range(storm_level + 1, 3));
          repeat (core_rng.range(2, STORM_SIZE))
            drive_column[2*core_rng.below(64) +: 2] = 2'(storm_level);
        end
      end
      default:
        drive_column = column_fixed;
    endcase
  endfunction

  // Outputs come from flip-flops: none may move between the falling edge and
  // the next rising edge, whatever the inputs or the reset pins do meanwhile.
  initial begin
    bit [1:0] ready_seen;
    bit [1:0] valid_seen;
    forever begin
      @(core_tick);
      for (int p = 0; p < 2; p++) begin
        ready_seen[p] = (ing_ready[p] === 1'b1);
        valid_seen[p] = (egr_valid[p] === 1'b1);
      end
      #(core_low - 0.05);
      if (model.reset_seen && edge_no > model.first_reset_edge + 3)
        for (int p = 0; p < 2; p++)
          if (ing_ready[p] !== ready_seen[p] || egr_valid[p] !== valid_seen[p])
            fail($sformatf("port %0d: ing_ready or egr_valid moved between clock edges", p));
    end
  end

  // AHB MASTER
  // Single transfers, pipelined when several are queued. Runs at the falling edge of hclk.

  // 0 OKAY, 1 ERROR, 2 either, for a word access between two hclk edges.
  // The core reset is taken as seen on the bus side within four hclk cycles.
  function automatic int bus_expectation(bit [11:0] addr, bit [2:0] size, realtime from, realtime till);
    if (size != 3'd2 || addr[1:0] != 2'd0)
      return 1;
    if (from < core_release_time && (from >= core_entered_time + 4 * ahb_period || till > core_entered_time + 5 * ahb_period))
      return 1;
    if (till > core_assert_time - ahb_period && from < core_release_time + 4 * ahb_period)
      return 2;
    return 0;
  endfunction

  function automatic void bus_finish(bit error, bit [31:0] rdata, realtime till);
    int expectation;
    bit reset_overlap;
    string msg;
    expectation = bus_expectation(phase_addr, phase_size, phase_from, till);
    if (expectation == 0 && error)
      fail($sformatf("ERROR response to %s of 0x%03h", phase_write ? "write" : "read", phase_addr));
    if (expectation == 1 && !error)
      fail($sformatf("OKAY response to %s of 0x%03h size %0d, ERROR expected", phase_write ? "write" : "read",
                     phase_addr, phase_size));
    if (error)
      bus_error_count++;
    else
      bus_okay_count++;
    if (phase_write && phase_seq > 0) begin
      msg = model.write_end(phase_seq, till, !error);
      if (msg.len() != 0)
        fail(msg);
    end
    reset_overlap = phase_from < core_release_time && till > core_assert_time - ahb_period;
    if (!phase_write && !error && !reset_overlap)
      model.read_done(phase_addr, rdata, phase_from, till);
    bus_done[phase_id] = 1;
    bus_error[phase_id] = error;
    bus_rdata[phase_id] = rdata;
    phase_active = 0;
    phase_error_first = 0;
  endfunction

  function automatic void bus_idle_drive();
    bus_next.sel = bus_rng.chance(50);
    bus_next.trans = 2'd0;
    bus_next.addr = 12'(bus_rng.next());
    bus_next.write = bus_rng.chance(50);
    bus_next.size = 3'(bus_rng.below(8));
    bus_next.burst = 3'(bus_rng.below(8));
    bus_next.prot = 4'(bus_rng.below(16));
    bus_next.lock = bus_rng.chance(20);
  endfunction

  function automatic void bus_cycle();
    bit completing;
    bit error;
    bit [31:0] rdata;
    realtime next_edge;

    next_edge = $realtime + ahb_period / 2.0;

    // bus reset
    if (hresetn !== 1'b1) begin
      if (phase_active) begin
        bus_done[phase_id] = 1;
        bus_error[phase_id] = 0;
        bus_rdata[phase_id] = 32'd0;
        if (phase_write && phase_seq > 0) begin
          model.write_abort(phase_seq, 1.0e12);
          aborted_seq = phase_seq;
        end
        phase_active = 0;
        phase_error_first = 0;
      end
      idle_phase = 0;
      bus_was_low = 1;
      bus_idle_drive();
      bus_next.sel = 1'b0;
      bus_next.wdata = bus_rng.next();
      if (bus_low_edges >= 4 && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'd0))
        fail($sformatf("bus in reset: hreadyout %b hresp %b hrdata %h", hreadyout, hresp, hrdata));
      return;
    end
    if (bus_was_low) begin
      bus_was_low = 0;
      if (aborted_seq > 0)
        model.write_abort(aborted_seq, $realtime + 12 * ahb_period);
      aborted_seq = 0;
    end
    if (bus_high_edges < bus_hold_off) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'd0)
        fail($sformatf("bus still in reset: hreadyout %b hresp %b hrdata %h", hreadyout, hresp, hrdata));
      bus_idle_drive();
      return;
    end

    // data phase; one held from before edge r + 3 waits at least to edge r + 3 with hresp low
    completing = 0;
    if (phase_active && phase_held > 0 && bus_high_edges <= 4) begin
      if (hreadyout !== 1'b0)
        fail($sformatf("address phase sampled at hclk edge r + %0d: hreadyout %b after edge r + %0d, low expected",
                       phase_held, hreadyout, bus_high_edges - 1));
      if (bus_high_edges <= 3 && hresp !== 1'b0)
        fail($sformatf("address phase sampled at hclk edge r + %0d: hresp %b after edge r + %0d, low expected",
                       phase_held, hresp, bus_high_edges - 1));
    end
    if (phase_active) begin
      if (hreadyout === 1'b1) begin
        completing = 1;
        error = (hresp === 1'b1);
        if (hresp !== 1'b0 && hresp !== 1'b1)
          fail("hresp unknown at the end of a data phase");
        if (error && !phase_error_first)
          fail("ERROR response without its first cycle");
        rdata = hrdata;
        if (!phase_write && !error && $isunknown(hrdata))
          fail("hrdata unknown at the end of a read");
      end else if (hreadyout === 1'b0) begin
        if (hresp === 1'b1)
          phase_error_first = 1;
        else if (phase_error_first)
          fail("hresp fell in the middle of an ERROR response");
        phase_waits++;
        if (phase_waits > 64)
          fail($sformatf("data phase of 0x%03h still waiting after %0d cycles", phase_addr, phase_waits));
      end else begin
        fail("hreadyout unknown in a data phase");
      end
    end else if (idle_phase) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("IDLE, BUSY or unselected transfer not completed with OKAY at once (hreadyout %b hresp %b)",
                       hreadyout, hresp));
      if (idle_phase_id >= 0) begin
        bus_done[idle_phase_id] = 1;
        bus_error[idle_phase_id] = 0;
        bus_rdata[idle_phase_id] = 32'd0;
      end
      idle_phase = 0;
    end else if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      fail($sformatf("bus not idle between transfers (hreadyout %b hresp %b)", hreadyout, hresp));
    end

    // write data belongs to the data phase that runs to the next edge
    if (phase_active && phase_write)
      bus_next.wdata = phase_data;
    else
      bus_next.wdata = bus_rng.next();

    if (completing)
      bus_finish(error, rdata, next_edge);

    // next address phase
    if (!phase_active && queue_id.size() != 0) begin
      bus_next.sel = queue_sel[0];
      bus_next.addr = queue_addr[0];
      bus_next.trans = queue_trans[0];
      bus_next.write = queue_write[0];
      bus_next.size = queue_size[0];
      bus_next.burst = 3'(bus_rng.below(8));
      bus_next.prot = 4'(bus_rng.below(16));
      bus_next.lock = bus_rng.chance(20);
      if (queue_sel[0] && queue_trans[0][1]) begin
        phase_active = 1;
        phase_id = queue_id[0];
        phase_addr = queue_addr[0];
        phase_data = queue_data[0];
        phase_write = queue_write[0];
        phase_size = queue_size[0];
        phase_from = next_edge;
        phase_from_log[phase_id] = next_edge;
        phase_waits = 0;
        phase_error_first = 0;
        phase_seq = 0;
        phase_held = (bus_high_edges < 3) ? bus_high_edges : 0;
        phase_high_edges[phase_id] = bus_high_edges;
        if (phase_write && bus_expectation(phase_addr, phase_size, phase_from, phase_from) != 1) begin
          model.write_begin(phase_addr, phase_data, phase_from);
          phase_seq = model.write_seq;
        end
      end else begin
        idle_phase = 1;
        idle_phase_id = queue_id[0];
      end
      void'(queue_addr.pop_front());
      void'(queue_data.pop_front());
      void'(queue_write.pop_front());
      void'(queue_size.pop_front());
      void'(queue_trans.pop_front());
      void'(queue_sel.pop_front());
      void'(queue_id.pop_front());
    end else if (!phase_active) begin
      bus_idle_drive();
      idle_phase = 1;
      idle_phase_id = -1;
    end else begin
      bus_idle_drive();
      bus_next.sel = 1'b0;
    end
  endfunction

  // FALLING EDGES
  // Away from 1.111 ns hclk and clk_core can fall in one time step. Whichever edge the simulator takes
  // first runs both cycles, the core's first, and the test threads wake only after both, so the order of
  // events never changes a result.
  function automatic longint time_ps(realtime at);
    return longint'($rtoi(at * 1000.0 + 0.5));
  endfunction

  // The inputs go by nonblocking assignment, because a clock gate's latch opens on the same falling edge.
  task automatic falling_edges();
    longint now;
    bit core_now;
    bit bus_now;
    now = time_ps($realtime);
    core_now = core_cycle_ps != now && (core_fall_ps == now || core_fell_ps == now);
    bus_now = bus_cycle_ps != now && (bus_fall_ps == now || bus_fell_ps == now);
    if (core_now) begin
      core_cycle_ps = now;
      core_cycle();
      for (int p = 0; p < 2; p++) begin
        ing_valid[p] <= drive_valid[p];
        {ing_data[p], ing_dest[p], ing_len[p], ing_last[p]} <= drive_cell[p];
        crd_return[p] <= drive_credit[p];
      end
      col_code <= drive_column;
    end
    if (bus_now) begin
      bus_cycle_ps = now;
      bus_cycle();
      hsel <= bus_next.sel;
      haddr <= bus_next.addr;
      htrans <= bus_next.trans;
      hwrite <= bus_next.write;
      hsize <= bus_next.size;
      hburst <= bus_next.burst;
      hprot <= bus_next.prot;
      hmastlock <= bus_next.lock;
      hwdata <= bus_next.wdata;
    end
    if (core_now)
      -> core_tick;
    if (bus_now)
      -> bus_tick;
  endtask

  always @(negedge clk_core or negedge hclk)
    if (!finished)
      falling_edges();

  initial begin
    logic ready_seen;
    logic resp_seen;
    forever begin
      @(bus_tick);
      ready_seen = hreadyout;
      resp_seen = hresp;
      #(ahb_period / 2.0 - 0.05);
      if (bus_high_edges > bus_hold_off && (hreadyout !== ready_seen || hresp !== resp_seen))
        fail("hreadyout or hresp moved between hclk edges");
    end
  end

  // TEST TASKS
  task automatic wait_core(int n);
    repeat (n)
      @(core_tick);
  endtask

  task automatic wait_bus(int n);
    repeat (n)
      @(bus_tick);
  endtask

  function automatic int bus_post(bit write, bit [11:0] addr, bit [31:0] data, bit [2:0] size = 3'd2,
                                  bit [1:0] trans = 2'b10, bit sel = 1'b1);
    bus_next_id++;
    queue_write.push_back(write);
    queue_addr.push_back(addr);
    queue_data.push_back(data);
    queue_size.push_back(size);
    queue_trans.push_back(trans);
    queue_sel.push_back(sel);
    queue_id.push_back(bus_next_id);
    return bus_next_id;
  endfunction

  task automatic bus_wait(int id);
    while (!bus_done.exists(id))
      @(bus_tick);
  endtask

  task automatic bus_write(bit [11:0] addr, bit [31:0] data);
    int id;
    id = bus_post(1'b1, addr, data);
    bus_wait(id);
  endtask

  task automatic bus_read(bit [11:0] addr, output bit [31:0] data);
    int id;
    id = bus_post(1'b0, addr, 32'd0);
    bus_wait(id);
    data = bus_rdata[id];
  endtask

  task automatic bus_check(bit [11:0] addr);
    bit [31:0] data;
    bus_read(addr, data);
  endtask

  // every counter of both ports
  task automatic read_counters();
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 4; k++)
        bus_check(counter_address(p, k));
  endtask

  task automatic read_config();
    bus_check(ADDR_CREDIT_DEPTH);
    bus_check(ADDR_COL_THRESH);
    for (int k = 0; k < 8; k++)
      bus_check(ADDR_QLEN_THRESH + 12'(4 * k));
  endtask

  task automatic set_thresholds(bit [7:0] q0, bit [7:0] q1, bit [7:0] q2, bit [7:0] q3);
    bus_write(ADDR_QLEN_THRESH, {24'd0, q0});
    bus_write(ADDR_QLEN_THRESH + 12'h4, {24'd0, q1});
    bus_write(ADDR_QLEN_THRESH + 12'h8, {24'd0, q2});
    bus_write(ADDR_QLEN_THRESH + 12'hC, {24'd0, q3});
  endtask

  task automatic set_col_thresh(bit [5:0] c0, bit [5:0] c1, bit [5:0] c2);
    bus_write(ADDR_COL_THRESH, {10'd0, c2, 2'd0, c1, 2'd0, c0});
  endtask

  function automatic bit [127:0] column_all(bit [1:0] level);
    return {64{level}};
  endfunction

  function automatic void set_column(int j, bit [1:0] level);
    column_fixed[2*j +: 2] = level;
  endfunction

  // Simulators evaluate the arguments of a call in different orders, so where a call takes two draws they
  // are statements of their own, taken from left to right.
  function automatic void add_random(int port, int first, int count, int gaps);
    int dest;
    dest = first + test_rng.below(count);
    source[port].add(dest, test_rng.below(gaps));
  endfunction

  function automatic bit [11:0] random_counter(int kinds);
    int port;
    port = test_rng.below(2);
    return counter_address(port, test_rng.below(kinds));
  endfunction

  task automatic random_traffic(int port, int rate, bit [63:0] dest_set);
    source[port].dest_set = dest_set;
    source[port].rate = rate;
  endtask

  task automatic stop_traffic();
    source[0].stop();
    source[1].stop();
  endtask

  task automatic wait_sources();
    while (source[0].busy() || source[1].busy())
      wait_core(1);
  endtask

  task automatic wait_drained(int limit);
    int waited = 0;
    while (!model.empty() || source[0].busy() || source[1].busy()) begin
      wait_core(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles (%0d and %0d cells queued)", limit, model.queued(0),
                       model.queued(1)));
        return;
      end
    end
  endtask

  task automatic wait_reads();
    while (model.reads_pending())
      wait_core(1);
  endtask

  function automatic bit [63:0] one_hot(int j);
    return 64'd1 << j;
  endfunction

  // VOQs of a set in random order
  function automatic voq_list_t shuffled(bit [63:0] set);
    voq_list_t items;
    int pick;
    int swap;
    for (int j = 0; j < VOQS; j++)
      if (set[j])
        items.push_back(j);
    for (int i = items.size() - 1; i > 0; i--) begin
      pick = test_rng.below(i + 1);
      swap = items[i];
      items[i] = items[pick];
      items[pick] = swap;
    end
    return items;
  endfunction

  // 32 VOQs picked at random
  function automatic bit [63:0] half_set();
    bit [63:0] set;
    set[63:32] = test_rng.next();
    set[31:0] = test_rng.next();
    while ($countones(set) > 32)
      set[test_rng.below(64)] = 1'b0;
    while ($countones(set) < 32)
      set[test_rng.below(64)] = 1'b1;
    return set;
  endfunction

  // Pairs of cells for each VOQ of the list, the first pair outermost: item k
  // gets the k-th cell and the k-th from the end. With the buffer filled in
  // slot order the two land in slots whose offsets are complements.
  task automatic add_pairs(int port, voq_list_t items);
    int count;
    count = items.size();
    for (int i = 0; i < 2 * count; i++)
      source[port].add(items[(i < count) ? i : 2 * count - 1 - i], 0);
  endtask

  task automatic wait_credits_home();
    while (xbar[0].total_outstanding() != 0 || xbar[1].total_outstanding() != 0)
      wait_core(1);
    wait_core(4);
  endtask

  function automatic int cells_in(int port, bit [63:0] set);
    int sum = 0;
    for (int j = 0; j < VOQS; j++)
      if (set[j])
        sum += model.length(port, j);
    return sum;
  endfunction

  function automatic int count_voqs(int port, bit [63:0] set, int length, int credits);
    int count = 0;
    for (int j = 0; j < VOQS; j++)
      if (set[j] && model.length(port, j) == length && model.used(port, j) == credits)
        count++;
    return count;
  endfunction

  // RESETS
  // The pin moves at a fraction of a cycle after a falling edge, never on an edge.
  task automatic core_reset(int cycles, real fraction);
    @(negedge clk_core);
    #(fraction * core_period);
    core_assert_time = $realtime;
    rst_core_n = 1'b0;
    repeat (cycles)
      @(posedge clk_core);
    #(0.3 * core_period);
    rst_core_n = 1'b1;
  endtask

  // The pin falls at a given time, moved off a clk_core edge, for a given number of edges
  task automatic core_reset_at(realtime at, int cycles);
    real phase;
    phase = (at - core_low) - core_period * real'($rtoi((at - core_low) / core_period));
    if (phase < 0.1 || phase > core_period - 0.1)
      at = at + 0.3;
    if (at > $realtime)
      #(at - $realtime);
    core_assert_time = $realtime;
    rst_core_n = 1'b0;
    repeat (cycles)
      @(posedge clk_core);
    #(0.3 * core_period);
    rst_core_n = 1'b1;
  endtask

  task automatic bus_reset(int cycles, real fraction);
    if (fraction > 0.45 && fraction < 0.55)
      fraction = fraction + 0.1;
    @(negedge hclk);
    #(fraction * ahb_period);
    hresetn = 1'b0;
    repeat (cycles)
      @(posedge hclk);
    #(fraction * ahb_period * 0.5);
    hresetn = 1'b1;
  endtask

  task automatic wait_core_out_of_reset();
    while (!(core_release_time > core_entered_time && edge_no > reset_high_edge + 3))
      wait_core(1);
  endtask

  task automatic start();
    fork
      begin
        #((2 * FLIGHT_CYCLES + 2.3) * core_period);
        rst_core_n = 1'b1;
      end
      begin
        #(10.4 * ahb_period);
        hresetn = 1'b1;
      end
    join
    wait_core_out_of_reset();
    while (bus_high_edges < 6)
      wait_bus(1);
    wait_core(4);
  endtask

  // Stops the traffic, drains both ports, and compares every counter.
  task automatic finish_test();
    bit [31:0] data;
    stop_traffic();
    xbar[0].held = '0;
    xbar[1].held = '0;
    if (model.depth() == 0)
      fail("test left the credit depth at zero");
    wait_drained(4000);
    wait_core(24);
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 4; k++) begin
        bus_read(counter_address(p, k), data);
        case (k)
          0: if (int'(data) != model.total(p, 0))
               fail($sformatf("ING%0d_CELLS %0d after drain, %0d accepted", p, data, model.total(p, 0)));
          1: if (int'(data) != model.total(p, 1) || model.total(p, 1) != model.total(p, 0))
               fail($sformatf("EGR%0d_CELLS %0d after drain, %0d sent, %0d accepted", p, data, model.total(p, 1),
                              model.total(p, 0)));
          2: if (int'(data) != model.total(p, 2))
               fail($sformatf("CRD%0d_ERRORS %0d, %0d stray cycles", p, data, model.total(p, 2)));
          default: if (data != 32'd128)
               fail($sformatf("FREE%0d_SLOTS %0d after drain", p, data));
        endcase
      end
    end
`ifdef SERIEMA_VOQ_D1
    bus_check(peak_address(0));
    bus_check(peak_address(1));
`endif
    wait_reads();
    wait_core(8);
    $display("run %s seed %0d: %0d core edges, cells in %0d/%0d out %0d/%0d, stray cycles %0d/%0d, bus OKAY %0d ERROR %0d, reads checked %0d, model states at most %0d",
             test_name, seed, edge_no, model.total(0, 0), model.total(1, 0), model.total(0, 1), model.total(1, 1),
             model.total(0, 2), model.total(1, 2), bus_okay_count, bus_error_count, model.reads_checked, model.max_hyps);
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // TESTS
  task automatic test_workload();
    real percent;
    int lower;
    column_mode = 1;
    for (int p = 0; p < 2; p++) begin
      xbar[p].delay_min = 4;
      xbar[p].delay_max = 12;
      random_traffic(p, 100, '1);
    end
    window_from = edge_no + 400;
    window_to = window_from + 2000;
    while (edge_no < window_to) begin
      wait_core(test_rng.range(40, 240));
      bus_check(random_counter(4));
    end
    lower = (window_cells[0] < window_cells[1]) ? window_cells[0] : window_cells[1];
    percent = 100.0 * real'(lower) / real'(window_to - window_from);
    $display("workload: %0d and %0d cells out in %0d cycles", window_cells[0], window_cells[1], window_to - window_from);
    $display("FIGURE throughput_pct %0.2f", percent);
    finish_test();
  endtask

  task automatic test_idle_latency();
    int dest;
    measure_latency = 1;
    for (int p = 0; p < 2; p++) begin
      xbar[p].delay_min = 3;
      xbar[p].delay_max = 24;
    end
    for (int i = 0; i < 48; i++) begin
      if (i == 24)
        bus_write(ADDR_CREDIT_DEPTH, 32'd2);
      if (i == 36) begin
        set_thresholds(8'd0, 8'd0, 8'd1, 8'd1);
        set_col_thresh(6'd0, 6'd1, 6'd2);
      end
      for (int p = 0; p < 2; p++) begin
        dest = test_rng.below(64);
        set_column(dest, 2'(test_rng.below(4)));
        source[p].add(dest, test_rng.below(3));
      end
      wait_core(14);
    end
    wait_drained(200);
    measure_latency = 0;
    if (idle_cells < 60)
      fail($sformatf("only %0d cells met an idle VOQ", idle_cells));
    $display("idle latency: worst %0d cycles over %0d cells", worst_idle_latency, idle_cells);
    $display("FIGURE idle_latency_cycles %0d", worst_idle_latency);
    bus_write(ADDR_CREDIT_DEPTH, 32'd16);
    finish_test();
  endtask

  // A hot VOQ at weight 0 beside empty VOQs, then a credit-exhausted heavy VOQ
  // beside an eligible VOQ at weight 0.
  task automatic test_weight_zero();
    for (int p = 0; p < 2; p++) begin
      xbar[p].delay_min = 2;
      xbar[p].delay_max = 5;
    end
    set_column(5, 2'd3);
    set_column(41, 2'd3);
    for (int i = 0; i < 300; i++) begin
      source[0].add(5, 0);
      source[1].add(41, 0);
    end
    wait_sources();
    wait_core(30);

    xbar[0].held = one_hot(0);
    xbar[1].held = one_hot(2);
    set_column(0, 2'd0);
    set_column(2, 2'd0);
    set_column(9, 2'd3);
    set_column(60, 2'd3);
    for (int i = 0; i < 40; i++) begin
      source[0].add(0, 0);
      source[0].add(9, 0);
      source[1].add(2, 0);
      source[1].add(60, 0);
    end
    for (int i = 0; i < 150; i++) begin
      source[0].add(9, 0);
      source[1].add(60, 0);
    end
    wait_sources();
    wait_core(30);
    if (model.used(0, 0) != 16 || model.length(0, 0) != 24 || model.used(1, 2) != 16 || model.length(1, 2) != 24)
      fail($sformatf("set-up: VOQs 0 and 2 hold %0d and %0d cells with %0d and %0d credits used", model.length(0, 0),
                     model.length(1, 2), model.used(0, 0), model.used(1, 2)));
    for (int i = 0; i < 60; i++) begin
      source[0].add(9, 0);
      source[1].add(60, 0);
    end
    wait_core(20);
    xbar[0].held = '0;
    xbar[1].held = '0;
    wait_drained(600);
    finish_test();
  endtask

  task automatic test_back_to_back();
    for (int p = 0; p < 2; p++) begin
      xbar[p].delay_min = 2;
      xbar[p].delay_max = 5;
    end
    for (int i = 0; i < 200; i++) begin
      source[0].add(7, 0);
      source[1].add(20 + test_rng.below(2), 0);
    end
    wait_sources();
    wait_core(20);

    // queued with grants stopped, then sent in one run
    bus_write(ADDR_CREDIT_DEPTH, 32'd0);
    for (int i = 0; i < 60; i++) begin
      source[0].add(7, 0);
      source[1].add((i % 7 == 3) ? 51 : 50, 0);
    end
    wait_sources();
    wait_core(30);
    bus_check(counter_address(0, 3));
    bus_check(counter_address(1, 3));
    bus_write(ADDR_CREDIT_DEPTH, 32'd63);
    wait_drained(400);

    // the last credit masks the second grant
    bus_write(ADDR_CREDIT_DEPTH, 32'd2);
    for (int i = 0; i < 60; i++) begin
      source[0].add(7, 0);
      source[1].add(30 + (i % 2), 0);
    end
    wait_sources();
    bus_write(ADDR_CREDIT_DEPTH, 32'd1);
    for (int i = 0; i < 30; i++) begin
      source[0].add(7, 0);
      source[1].add(30 + test_rng.below(2), 0);
    end
    wait_sources();
    wait_drained(1200);
    bus_write(ADDR_CREDIT_DEPTH, 32'd16);
    finish_test();
  endtask

  // One VOQ fed every second, third and fourth cycle, and in bursts with one-cycle gaps
  task automatic test_sparse_feed();
    int burst;
    for (int p = 0; p < 2; p++) begin
      xbar[p].delay_min = 1;
      xbar[p].delay_max = 4;
    end
    for (int i = 0; i < 60; i++)
      source[0].add(12, 1);
    for (int i = 0; i < 60; i++)
      source[0].add(12, 2);
    for (int i = 0; i < 40; i++)
      source[0].add(12, 3);
    for (int i = 0; i < 60; i++)
      source[1].add(40, 2);
    for (int i = 0; i < 60; i++)
      source[1].add(40, 1);
    for (int i = 0; i < 30; i++) begin
      burst = test_rng.range(2, 5);
      for (int k = 0; k < burst; k++) begin
        source[0].add(12, (k == 0) ? 1 : 0);
        source[1].add((i % 3 == 2) ? 41 : 40, (k == 0) ? 1 : 0);
      end
    end
    for (int i = 0; i < 40; i++)
      source[1].add(40 + (i % 2), 1);
    while (source[0].busy() || source[1].busy()) begin
      bus_check(counter_address(test_rng.below(2), 3));
      wait_core(test_rng.range(5, 40));
    end
    wait_drained(200);

    // exact free slot counts with the cells held back
    bus_write(ADDR_CREDIT_DEPTH, 32'd0);
    for (int i = 0; i < 25; i++)
      source[0].add(12, test_rng.below(3));
    for (int i = 0; i < 37; i++)
      add_random(1, 40, 2, 2);
    wait_sources();
    wait_core(20);
    bus_check(counter_address(0, 3));
    bus_check(counter_address(1, 3));
    bus_write(ADDR_CREDIT_DEPTH, 32'd16);
    for (int i = 0; i < 30; i++)
      source[0].add(12, test_rng.below(4));
    wait_drained(400);

    // a full buffer: ready must fall after exactly 128 cells
    bus_write(ADDR_CREDIT_DEPTH, 32'd0);
    for (int i = 0; i < 140; i++)
      source[0].add(12 + (i % 3), 0);
    for (int i = 0; i < 128; i++)
      source[1].add(40, test_rng.below(2));
`ifdef SERIEMA_VOQ_D1
    peak_write_in_ramp();
`endif
    wait_core(300);
    if (model.queued(0) != 128 || model.queued(1) != 128 || !source[0].busy())
      fail($sformatf("full buffer holds %0d and %0d cells", model.queued(0), model.queued(1)));
    bus_check(counter_address(0, 3));
    bus_check(counter_address(1, 3));
`ifdef SERIEMA_VOQ_D1
    expect_peak(0, 128);
    expect_peak(1, 128);
`endif
    bus_write(ADDR_CREDIT_DEPTH, 32'd16);
    wait_drained(600);
`ifdef SERIEMA_VOQ_D1
    wait_core(12);
    expect_peak(0, 128);
    bus_write(peak_address(0), 32'h0000_0080);
    expect_peak(0, 0);
    expect_peak(1, 128);
`endif
    finish_test();
  endtask

`ifdef SERIEMA_VOQ_D1
  // PEAK REGISTERS
  task automatic expect_peak(int p, int value);
    expect_register(peak_address(p), 32'(value));
  endtask

  // Port 0 takes a cell at every edge while a write to PEAK0_CELLS is in its data phase, so whichever edge
  // the write takes effect at, a new peak occurs there too.
  task automatic peak_write_in_ramp();
    int id;
    int base;
    int first;
    base = model.total(0, 0);
    wait_core(8);
    id = bus_post(1'b1, peak_address(0), 32'h0000_0000);
    while (!(phase_active && phase_id == id))
      wait_bus(1);
    first = model.total(0, 0) - base;
    bus_wait(id);
    if (first < 4 || model.total(0, 0) - base > 120 || model.total(0, 0) - base - first < 12)
      fail($sformatf("set-up: PEAK0_CELLS written while port 0 went from %0d to %0d cells", first,
                     model.total(0, 0) - base));
  endtask

  // Written at a settled buffer, PEAKp_CELLS takes the occupancy, whatever the data
  task automatic peak_restarts();
    stop_traffic();
    wait_drained(600);
    wait_core(12);
    bus_check(peak_address(0));
    bus_check(peak_address(1));
    bus_write(peak_address(0), 32'hFFFF_FFFF);
    bus_write(peak_address(1), 32'h0000_0080);
    expect_peak(0, 0);
    expect_peak(1, 0);

    // grants held
    bus_write(ADDR_CREDIT_DEPTH, 32'd0);
    for (int i = 0; i < 40; i++)
      add_random(0, 0, 64, 2);
    for (int i = 0; i < 25; i++)
      source[1].add(test_rng.below(64), 0);
    wait_sources();
    wait_core(12);
    expect_peak(0, 40);
    expect_peak(1, 25);
    bus_write(peak_address(0), 32'h0000_0055);
    bus_write(peak_address(1), 32'h0000_0000);
    expect_peak(0, 40);
    expect_peak(1, 25);

    // reads while the occupancy climbs, each showing the edges before its sampling edge
    for (int i = 0; i < 20; i++)
      source[0].add(test_rng.below(64), 1);
    while (source[0].busy())
      bus_check(peak_address(0));
    wait_core(12);
    expect_peak(0, 60);

    // the peak outlasts the cells, and a write at the empty buffer restarts it from zero
    bus_write(ADDR_CREDIT_DEPTH, 32'd16);
    wait_drained(400);
    wait_core(12);
    expect_peak(0, 60);
    expect_peak(1, 25);
    bus_write(peak_address(0), test_rng.next());
    bus_write(peak_address(1), test_rng.next());
    expect_peak(0, 0);
    expect_peak(1, 0);
  endtask

  // A core reset with cells held. Both registers read 0 after it, a write during it gets ERROR, and the
  // peak tracks the first cells after it.
  task automatic peak_core_reset();
    int id;
    stop_traffic();
    wait_drained(600);
    wait_credits_home();
    bus_write(ADDR_CREDIT_DEPTH, 32'd0);
    for (int i = 0; i < 30; i++)
      source[0].add(test_rng.below(64), 0);
    for (int i = 0; i < 50; i++)
      source[1].add(test_rng.below(64), 0);
    wait_sources();
    wait_core(12);
    bus_write(peak_address(0), 32'd0);
    expect_peak(0, 30);
    bus_check(peak_address(1));
    fork
      core_reset(2 * FLIGHT_CYCLES + 20, 0.2 + 0.5 * real'(test_rng.below(100)) / 100.0);
    join_none
    while (!(core_entered_time < 1.0e11))
      wait_core(1);
    while ($realtime < core_entered_time + 5 * ahb_period)
      wait_bus(1);
    id = bus_post(1'b1, peak_address(1), 32'h0000_0011);
    bus_wait(id);
    if (!bus_error[id])
      fail("write to PEAK1_CELLS during the core reset was not answered with ERROR");
    wait_core_out_of_reset();
    while ($realtime < core_release_time + 4 * ahb_period)
      wait_bus(1);
    expect_peak(0, 0);
    expect_peak(1, 0);
    bus_write(ADDR_CREDIT_DEPTH, 32'd0);
    for (int i = 0; i < 20; i++)
      source[1].add(test_rng.below(64), 0);
    wait_sources();
    wait_core(12);
    expect_peak(0, 0);
    expect_peak(1, 20);
    bus_write(ADDR_CREDIT_DEPTH, 32'd16);
    wait_drained(400);
  endtask

  // A bus reset alone leaves both registers, and the core goes on tracking through it
  task automatic peak_bus_reset();
    stop_traffic();
    wait_drained(600);
    wait_core(12);
    bus_write(peak_address(0), 32'd0);
    bus_write(peak_address(1), 32'd0);
    bus_write(ADDR_CREDIT_DEPTH, 32'd0);
    for (int i = 0; i < 30; i++)
      source[0].add(test_rng.below(64), 0);
    for (int i = 0; i < 10; i++)
      source[1].add(test_rng.below(64), 0);
    wait_sources();
    wait_core(12);
    expect_peak(0, 30);
    expect_peak(1, 10);
    fork
      bus_reset(12, 0.3);
    join_none
    while (hresetn === 1'b1)
      wait_bus(1);
    for (int i = 0; i < 15; i++)
      source[0].add(test_rng.below(64), 0);
    while (hresetn !== 1'b1)
      wait_bus(1);
    wait_sources();
    wait_core(12);
    expect_peak(0, 45);
    expect_peak(1, 10);
    bus_write(ADDR_CREDIT_DEPTH, 32'd16);
    wait_drained(400);
  endtask
`endif

  // With the crossbar keeping every credit, each VOQ of both ports sends
  // exactly the depth in force and then queues, for depths 9, 22 and 27. The
  // buffer ends each step full, with two cells in every VOQ.
  task automatic depth_sweep();
    int depths [3];
    int previous;
    int rounds;
    voq_list_t order;
    depths = '{9, 22, 27};
    stop_traffic();
    wait_drained(1000);
    wait_credits_home();
    xbar[0].held = '1;
    xbar[1].held = '1;
    previous = 0;
    foreach (depths[i]) begin
      bus_write(ADDR_CREDIT_DEPTH, 32'(depths[i]));
      rounds = depths[i] - previous + ((i == 0) ? 2 : 0);
      for (int r = 0; r < rounds; r++)
        for (int p = 0; p < 2; p++) begin
          order = shuffled('1);
          foreach (order[k])
            source[p].add(order[k], 0);
        end
      wait_sources();
      wait_core(30);
      for (int p = 0; p < 2; p++)
        if (count_voqs(p, '1, 2, depths[i]) != VOQS)
          fail($sformatf("set-up: port %0d has %0d of 64 VOQs at two cells and %0d credits", p,
                         count_voqs(p, '1, 2, depths[i]), depths[i]));
      bus_check(counter_address(0, 3));
      bus_check(counter_address(1, 3));
      previous = depths[i];
    end
    xbar[0].held = '0;
    xbar[1].held = '0;
    wait_drained(600);
    bus_write(ADDR_CREDIT_DEPTH, 32'd16);
  endtask

  task automatic test_credits();
    bit [63:0] columns;
    int column;

    // exhausted columns
    xbar[0].held = one_hot(3);
    xbar[1].held = one_hot(60);
    columns = one_hot(3) | one_hot(10) | one_hot(20) | one_hot(60);
    random_traffic(0, 60, columns);
    random_traffic(1, 60, columns);
    wait_core(400);
    xbar[0].held = '0;
    xbar[1].held = '0;
    wait_core(100);

    // depth moved under traffic
    columns = '0;
    for (int k = 0; k < 8; k++)
      columns |= one_hot(1 + 4 * k);
    for (int p = 0; p < 2; p++) begin
      xbar[p].delay_min = 10;
      xbar[p].delay_max = 30;
      random_traffic(p, 90, columns);
    end
    wait_core(150);
    bus_write(ADDR_CREDIT_DEPTH, 32'd4);
    wait_core(200 + test_rng.below(8));
    bus_write(ADDR_CREDIT_DEPTH, 32'd40);
    wait_core(200 + test_rng.below(8));
    bus_write(ADDR_CREDIT_DEPTH, 32'd1);
    wait_core(150 + test_rng.below(8));
    bus_write(ADDR_CREDIT_DEPTH, 32'd63);
    wait_core(150 + test_rng.below(8));
    bus_write(ADDR_CREDIT_DEPTH, 32'd0);
    wait_core(60);
    bus_write(ADDR_CREDIT_DEPTH, 32'd16);
    wait_core(100);
    bus_write(ADDR_CREDIT_DEPTH, 32'd16);
    wait_core(60);
    depth_sweep();

    // stray returns on columns with no credit in use
    source[1].stop();
    random_traffic(0, 70, 64'h1FE);
    while (model.queued(1) != 0 || xbar[1].total_outstanding() != 0)
      wait_core(1);
    wait_core(30);
    xbar[1].stray = one_hot(50);
    wait_core(5);
    xbar[1].stray = one_hot(51) | one_hot(52);
    wait_core(5);
    xbar[1].stray = one_hot(50);
    wait_core(1);
    xbar[1].stray = one_hot(53);
    for (int i = 0; i < 3; i++) begin
      column = 40 + i;
      if (model.used(0, column) == 0)
        xbar[0].stray = one_hot(column);
      wait_core(7);
    end
    bus_check(counter_address(0, 2));
    bus_check(counter_address(1, 2));
    finish_test();
  endtask

  task automatic test_extremes();
    bit [63:0] columns;
    columns = '0;
    for (int k = 0; k < 12; k++)
      columns |= one_hot(5 * k + 2);
    for (int p = 0; p < 2; p++) begin
      xbar[p].delay_min = 3;
      xbar[p].delay_max = 20;
      random_traffic(p, 75, columns);
    end

    column_fixed = column_all(2'd0);
    set_thresholds(8'd0, 8'd0, 8'd0, 8'd0);
    set_col_thresh(6'd0, 6'd0, 6'd0);
    wait_core(250);
    read_config();

    column_fixed = column_all(2'd3);
    set_thresholds(8'd255, 8'd255, 8'd255, 8'd255);
    set_col_thresh(6'd63, 6'd63, 6'd63);
    wait_core(250);

    column_mode = 2;
    set_thresholds(8'd255, 8'd0, 8'd128, 8'd1);
    set_col_thresh(6'd63, 6'd0, 6'd8);
    wait_core(250);
    read_config();

    // 63 credits in one column
    column_mode = 0;
    column_fixed = column_all(2'd1);
    bus_write(ADDR_CREDIT_DEPTH, 32'd63);
    xbar[0].held = one_hot(33);
    for (int i = 0; i < 80; i++)
      source[0].add(33, 0);
    wait_core(250);
    if (model.used(0, 33) != 63)
      fail($sformatf("set-up: column 33 holds %0d credits", model.used(0, 33)));
    xbar[0].held = '0;
    wait_core(100);

    bus_write(ADDR_CREDIT_DEPTH, 32'd1);
    column_mode = 1;
    wait_core(200);

    bus_write(ADDR_CREDIT_DEPTH, 32'd16);
    set_thresholds(8'd12, 8'd21, 8'd27, 8'd30);
    set_col_thresh(6'd1, 6'd3, 6'd8);
    read_config();

    // full buffer: each half of the VOQs paced once, then back-to-back
    columns = half_set();
    fill_round(columns, 1'b1);
    fill_round(~columns, 1'b1);
    fill_round(half_set(), 1'b0);
    finish_test();
  endtask

  // The buffer fills with pairs of cells in slots whose offsets are
  // complements, so that the head and successor pointers of every VOQ take
  // both values of every bit. A charge of one cell per VOQ at depth 1, with
  // the credits kept by the crossbar, stops every VOQ. Slots 0 to 63 then go to
  // first_set and 64 to 127 to the other VOQs. first_set leaves at depth 1, and
  // its slots refill with two more cells for each other VOQ. Those leave paced
  // by their credits, or with paced clear at depth 13 in runs of back-to-back
  // grants, while one column at a time is the only empty one.
  task automatic fill_round(bit [63:0] first_set, bit paced);
    voq_list_t order;
    stop_traffic();
    wait_drained(1000);
    wait_credits_home();
    for (int p = 0; p < 2; p++) begin
      xbar[p].delay_min = 4;
      xbar[p].delay_max = 12;
    end
    column_mode = 0;
    column_fixed = column_all(2'd1);

    // charge
    bus_write(ADDR_CREDIT_DEPTH, 32'd1);
    xbar[0].held = '1;
    xbar[1].held = '1;
    for (int p = 0; p < 2; p++) begin
      order = shuffled('1);
      foreach (order[k])
        source[p].add(order[k], 0);
    end
    wait_drained(400);
    wait_core(8);

    // fill
    for (int p = 0; p < 2; p++) begin
      add_pairs(p, shuffled(first_set));
      add_pairs(p, shuffled(~first_set));
    end
    wait_sources();
    wait_core(8);
    for (int p = 0; p < 2; p++)
      if (count_voqs(p, '1, 2, 1) != VOQS)
        fail($sformatf("set-up: port %0d has %0d of 64 VOQs at two cells and one credit", p, count_voqs(p, '1, 2, 1)));
    bus_check(counter_address(0, 3));
    bus_check(counter_address(1, 3));

    // first set out, its slots refilled
    xbar[0].held = ~first_set;
    xbar[1].held = ~first_set;
    while (cells_in(0, first_set) != 0 || cells_in(1, first_set) != 0)
      wait_core(1);
    wait_core(8);
    for (int p = 0; p < 2; p++)
      add_pairs(p, shuffled(~first_set));
    wait_sources();
    wait_core(8);
    for (int p = 0; p < 2; p++)
      if (count_voqs(p, ~first_set, 4, 1) != VOQS / 2)
        fail($sformatf("set-up: port %0d has %0d of 32 VOQs at four cells", p, count_voqs(p, ~first_set, 4, 1)));
    bus_check(counter_address(0, 3));
    bus_check(counter_address(1, 3));

    // release
    if (paced) begin
      xbar[0].held = '0;
      xbar[1].held = '0;
    end else begin
      set_col_thresh(6'd63, 6'd63, 6'd63);
      column_fixed = column_all(2'd3);
      xbar[0].held = '0;
      xbar[1].held = '0;
      void'(bus_post(1'b1, ADDR_CREDIT_DEPTH, 32'd13));
      order = shuffled(~first_set);
      repeat (2)
        foreach (order[k]) begin
          set_column(order[k], 2'd0);
          wait_core(5);
          set_column(order[k], 2'd3);
        end
    end
    wait_drained(600);
    bus_write(ADDR_CREDIT_DEPTH, 32'd16);
    set_col_thresh(6'd1, 6'd3, 6'd8);
    column_fixed = column_all(2'd0);
  endtask

  // Core reset in mid-traffic, with the crossbar flushed along with it
  task automatic core_reset_episode(int hold, real fraction, bit stall_column, int write_in_flight, bit slow_flush);
    int id;
    bit error;

    // a reset of 2F cycles allows a depth of at most F
    bus_write(ADDR_CREDIT_DEPTH, 32'd16);
    set_col_thresh(6'd2, 6'd4, 6'd10);
    bus_write(ADDR_QLEN_THRESH, 32'd5);
    for (int p = 0; p < 2; p++) begin
      xbar[p].delay_min = 8;
      xbar[p].delay_max = 40;
      xbar[p].slow_flush = slow_flush;
      random_traffic(p, 100, '1);
    end
    if (stall_column)
      xbar[0].held = one_hot(5);
    wait_core(250);

    // A write cut off by the reset must not take effect once the reset ends
    if (write_in_flight >= 0) begin
      id = bus_post(1'b1, ADDR_COL_THRESH, 32'h000A_0603);
      while (!(phase_active && phase_id == id))
        wait_bus(1);
      wait_bus(write_in_flight);
    end else begin
      id = bus_post(1'b0, counter_address(0, 0), 32'd0);
      wait_core(test_rng.range(1, 12));
    end
    fork
      core_reset(hold, fraction);
    join_none
    while (!(core_entered_time < 1.0e11))
      wait_core(1);
    xbar[1].stray = one_hot(7);
    bus_wait(id);

    // a write while the core is in reset must fail and change nothing
    if (hold > 2 * FLIGHT_CYCLES + 16) begin
      while ($realtime < core_entered_time + 5 * ahb_period)
        wait_bus(1);
      id = bus_post(1'b1, ADDR_CREDIT_DEPTH, 32'd33);
      bus_wait(id);
      if (!bus_error[id])
        fail("write during the core reset was not answered with ERROR");
    end
    xbar[0].held = '0;

    // an access in the first hclk cycle after the core leaves reset
    while (!(core_release_time < 1.0e11))
      wait_core(1);
    id = bus_post(1'b0, (write_in_flight >= 0) ? ADDR_COL_THRESH : ADDR_CREDIT_DEPTH, 32'd0);
    bus_wait(id);
    $display("first access after the core reset: %s", bus_error[id] ? "ERROR" : "OKAY");
    error = bus_error[id];
    for (int k = 0; k < 4 && error; k++) begin
      id = bus_post(1'b0, ADDR_COL_THRESH, 32'd0);
      bus_wait(id);
      error = bus_error[id];
    end
    error = 1;
    for (int k = 0; k < 4 && error; k++) begin
      id = bus_post(1'b1, ADDR_COL_THRESH, 32'h0006_0201);
      bus_wait(id);
      error = bus_error[id];
    end
    if (error)
      fail("no OKAY response after the core reset");
`ifdef SERIEMA_VOQ_D1
    bus_check(peak_address(0));
    bus_check(peak_address(1));
`endif
    bus_check(ADDR_COL_THRESH);
    bus_write(ADDR_COL_THRESH, 32'h0008_0301);
    read_config();
    wait_core(250);
    for (int p = 0; p < 2; p++)
      xbar[p].slow_flush = 0;
  endtask

  // A write to CREDIT_DEPTH or COL_THRESH whose address phase is sampled at
  // hclk edge A, with a core reset of 2F cycles falling from two hclk cycles
  // before A to three after it. Whatever the response, the register must read
  // its reset value after the reset.
  task automatic reset_write_sweep();
    realtime address_time;
    real offset;
    bit [11:0] addr;
    bit [31:0] value;
    bit [31:0] reset_value;
    bit [31:0] data;
    int id;
    for (int p = 0; p < 2; p++) begin
      xbar[p].delay_min = 4;
      xbar[p].delay_max = 16;
      random_traffic(p, 60, '1);
    end
    for (int i = 0; i < 12; i++) begin
      addr = (i % 2 == 0) ? ADDR_CREDIT_DEPTH : ADDR_COL_THRESH;
      value = (i % 2 == 0) ? 32'(24 + i) : 32'h000B_0704;
      reset_value = (i % 2 == 0) ? 32'd16 : 32'h0008_0301;
      offset = -2.0 + 5.0 * real'(i) / 11.0;
      wait_core(40);
      while (phase_active || queue_id.size() != 0)
        wait_bus(1);
      wait_bus(1);
      address_time = $realtime + 2.5 * ahb_period;
      fork
        core_reset_at(address_time + offset * ahb_period, 2 * FLIGHT_CYCLES);
      join_none
      wait_bus(1);
      id = bus_post(1'b1, addr, value);
      bus_wait(id);
      if (phase_from_log[id] < address_time - 0.01 || phase_from_log[id] > address_time + 0.01)
        fail($sformatf("set-up: write sampled at %0.3f ns, planned at %0.3f ns", phase_from_log[id], address_time));
      $display("core reset at A %s %0.2f hclk cycles, write to 0x%03h sampled at A: %s", (offset < 0.0) ? "-" : "+",
               (offset < 0.0) ? -offset : offset, addr, bus_error[id] ? "ERROR" : "OKAY");
      while (!(core_release_time < 1.0e11 && $realtime > core_release_time + 4 * ahb_period))
        wait_bus(1);
      bus_read(addr, data);
      if (data != reset_value)
        fail($sformatf("0x%03h reads %08h after the core reset, reset value %08h expected (write answered %s)", addr,
                       data, reset_value, bus_error[id] ? "ERROR" : "OKAY"));
    end
    stop_traffic();
  endtask

  task automatic test_core_reset();
    real fraction;
    fraction = 0.1 + 0.35 * real'(test_rng.below(100)) / 100.0;
    core_reset_episode(6 * FLIGHT_CYCLES + 4, fraction, 1, -1, 0);
    core_reset_episode(2 * FLIGHT_CYCLES, fraction + 0.45, 0, 0, 1);
    core_reset_episode(2 * FLIGHT_CYCLES + 3, fraction, 1, 1, 1);
    reset_write_sweep();
`ifdef SERIEMA_VOQ_D1
    peak_core_reset();
`endif
    finish_test();
  endtask

  // Breaks the reset rule on purpose, so it is not among the regular runs: a
  // core reset of 8 cycles while the crosspoint of column 5 holds the depth in
  // cells. Their credits come back after the reset while new cells use the
  // column, and the crossbar must see a cell beyond the depth.
  task automatic test_short_core_reset();
    short_reset_allowed = 1;
    xbar[0].slow_flush = 1;
    xbar[0].held = one_hot(5);
    for (int i = 0; i < 24; i++)
      source[0].add(5, 0);
    wait_sources();
    wait_core(30);
    if (model.used(0, 5) != 16)
      fail($sformatf("set-up: column 5 holds %0d credits", model.used(0, 5)));
    fork
      core_reset(8, 0.3);
    join_none
    while (!(core_entered_time < 1.0e11))
      wait_core(1);
    for (int i = 0; i < 40; i++)
      source[0].add(5, 0);
    wait_core(150);
    $display("short core reset: %0d old credits reached the core after the reset", xbar[0].old_late);
    xbar[0].held = '0;
    finish_test();
  endtask

  // A bus reset, and an access whose address phase the slave samples at hclk
  // edge r + address_edge, while it is still in reset. The slave must hold it and
  // perform it from edge r + 3.
  task automatic early_access(int cycles, real fraction, int address_edge, bit write, bit [11:0] addr, bit [31:0] data,
                              bit [2:0] size, bit error_expected, output int id);
    fork
      bus_reset(cycles, fraction);
    join_none
    while (hresetn === 1'b1)
      wait_bus(1);
    bus_hold_off = address_edge;
    id = bus_post(write, addr, data, size);
    bus_wait(id);
    bus_hold_off = 1;
    if (phase_high_edges[id] != address_edge)
      fail($sformatf("set-up: address phase sampled at edge r + %0d, planned at r + %0d", phase_high_edges[id],
                     address_edge));
    if (bus_error[id] != error_expected)
      fail($sformatf("%s of 0x%03h size %0d sampled at edge r + %0d after the bus reset: %s, %s expected",
                     write ? "write" : "read", addr, size, address_edge, bus_error[id] ? "ERROR" : "OKAY",
                     error_expected ? "ERROR" : "OKAY"));
  endtask

  task automatic expect_register(bit [11:0] addr, bit [31:0] value);
    bit [31:0] data;
    bus_read(addr, data);
    if (data != value)
      fail($sformatf("0x%03h reads %08h, %08h expected", addr, data, value));
  endtask

  // Bus resets in the middle of an access and while idle, with the core traffic going on
  task automatic test_bus_reset();
    int id;
    real fraction;
    for (int p = 0; p < 2; p++) begin
      xbar[p].delay_min = 4;
      xbar[p].delay_max = 16;
      random_traffic(p, 80, '1);
    end
    wait_core(100);
    fraction = 0.1 + 0.8 * real'(test_rng.below(100)) / 100.0;

    // a write cut off, then a write sampled at edge r + 1
    id = bus_post(1'b1, ADDR_COL_THRESH, 32'h000C_0502);
    while (!(phase_active && phase_id == id))
      wait_bus(1);
    wait_bus(1 + test_rng.below(3));
    early_access(10, fraction, 1, 1'b1, ADDR_QLEN_THRESH + 12'h4, 32'd17, 3'd2, 1'b0, id);
    wait_bus(14);
    expect_register(ADDR_QLEN_THRESH + 12'h4, 32'd17);
    bus_check(ADDR_COL_THRESH);

    // a read cut off, then a read sampled at edge r + 1
    id = bus_post(1'b0, counter_address(1, 1), 32'd0);
    while (!(phase_active && phase_id == id))
      wait_bus(1);
    wait_bus(test_rng.below(4));
    early_access(9, 1.0 - fraction, 1, 1'b0, ADDR_VERSION, 32'd0, 3'd2, 1'b0, id);
    if (bus_rdata[id] != VERSION_VALUE)
      fail($sformatf("VERSION read at edge r + 1 after the bus reset gave %08h", bus_rdata[id]));
    bus_check(ADDR_CREDIT_DEPTH);

    // while idle, then a write sampled at edge r + 2
    wait_bus(5);
    early_access(12, fraction * 0.5, 2, 1'b1, ADDR_CREDIT_DEPTH, 32'd24, 3'd2, 1'b0, id);
    expect_register(ADDR_CREDIT_DEPTH, 32'd24);

    // while idle, then a halfword write sampled at edge r + 1, which must fail and change nothing
    wait_bus(5);
    early_access(8, 0.9 - fraction * 0.5, 1, 1'b1, ADDR_CREDIT_DEPTH, 32'd5, 3'd1, 1'b1, id);
    expect_register(ADDR_CREDIT_DEPTH, 32'd24);
    wait_core(100);

    bus_write(ADDR_CREDIT_DEPTH, 32'd16);
    bus_write(ADDR_COL_THRESH, 32'h0008_0301);
    bus_write(ADDR_QLEN_THRESH + 12'h4, 32'd15);
    read_config();
`ifdef SERIEMA_VOQ_D1
    peak_bus_reset();
`endif
    finish_test();
  endtask

  // Edges at which VOQ j of port p sent its cells from edge from on
  function automatic voq_list_t sent_from(int p, int j, int from);
    voq_list_t edges;
    foreach (egress_edges[p][j][i])
      if (egress_edges[p][j][i] >= from)
        edges.push_back(egress_edges[p][j][i]);
    return edges;
  endfunction

  // Round-robin per weight class, judged at the egress without the model.
  // VOQ 5 (column level 1) wins every other cycle and VOQs 6 and 7 (level 3)
  // share the cycles between. With one pointer for all weights, each grant to
  // 5 would send the next tie back to 6, and 7 would wait until 6 is empty.
  task automatic tie_behind_heavier();
    int from;
    voq_list_t six;
    voq_list_t seven;
    for (int p = 0; p < 2; p++) begin
      xbar[p].delay_min = 1;
      xbar[p].delay_max = 4;
    end
    set_thresholds(8'd200, 8'd200, 8'd200, 8'd200);
    set_col_thresh(6'd63, 6'd63, 6'd63);
    column_mode = 0;
    column_fixed = column_all(2'd0);
    set_column(5, 2'd1);
    set_column(6, 2'd3);
    set_column(7, 2'd3);
    bus_write(ADDR_CREDIT_DEPTH, 32'd0);
    for (int p = 0; p < 2; p++) begin
      source[p].add(7, 0);
      for (int i = 0; i < 300; i++)
        source[p].add((i % 2 == 0) ? 5 : 6, 0);
    end
    wait_core(24);
    from = edge_no;

    // VOQ 5 must never run out of credit, or two ties would meet without a grant to 5 between them
    bus_write(ADDR_CREDIT_DEPTH, 32'd63);
    wait_sources();
    wait_drained(400);
    for (int p = 0; p < 2; p++) begin
      six = sent_from(p, 6, from);
      seven = sent_from(p, 7, from);
      if (six.size() == 0 || seven.size() != 1)
        fail($sformatf("port %0d: VOQs 6 and 7 sent %0d and %0d cells", p, six.size(), seven.size()));
      else if (seven[0] > six[0] + 6)
        fail($sformatf("port %0d: VOQ 7 left %0d cycles after the first cell of VOQ 6, behind %0d cells of VOQ 6",
                       p, seven[0] - six[0], count_before(six, seven[0])));
    end
  endtask

  function automatic int count_before(voq_list_t edges, int limit);
    int count = 0;
    foreach (edges[i])
      if (edges[i] < limit)
        count++;
    return count;
  endfunction

  // VOQs 1 and 8 tied at a high weight in every other cycle and VOQs 5 and 6
  // tied at a lower one, so that winners alternate between the two groups.
  // Every VOQ of each group must be served.
  task automatic two_tie_groups();
    int from;
    int group [4];
    int gap;
    voq_list_t edges;
    group = '{1, 8, 5, 6};
    set_thresholds(8'd200, 8'd200, 8'd200, 8'd200);
    set_col_thresh(6'd63, 6'd63, 6'd63);
    column_fixed = column_all(2'd2);
    column_other = column_all(2'd2);
    column_fixed[2*1 +: 2] = 2'd0;
    column_fixed[2*8 +: 2] = 2'd0;
    column_other[2*1 +: 2] = 2'd3;
    column_other[2*8 +: 2] = 2'd3;
    column_mode = 3;
    bus_write(ADDR_CREDIT_DEPTH, 32'd0);
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < 28; i++)
        foreach (group[k])
          source[p].add(group[k], 0);
    wait_sources();
    wait_core(8);
    bus_write(ADDR_CREDIT_DEPTH, 32'd16);
    from = edge_no + 16;
    wait_core(76);
    for (int p = 0; p < 2; p++)
      foreach (group[k]) begin
        edges = sent_from(p, group[k], from);
        gap = (edges.size() == 0) ? 60 : edges[0] - from;
        for (int i = 1; i < edges.size(); i++)
          if (edges[i] - edges[i-1] > gap)
            gap = edges[i] - edges[i-1];
        if (edges.size() < 60 / 8 || gap > 8)
          fail($sformatf("port %0d: VOQ %0d sent %0d cells in 60 cycles with gaps up to %0d, tied with VOQ %0d",
                         p, group[k], edges.size(), gap, group[k ^ 1]));
      end
    wait_drained(400);
    column_mode = 0;
    column_fixed = column_all(2'd0);
  endtask

  // Ties in every weight class, judged by the model. Each layout of column levels puts two to STORM_SIZE
  // columns at one level and the others higher, so the valid VOQs at that level tie, and it is kept for a
  // cycle or more, so a class is won twice in a row about as often as after a grant in another class. With
  // the column thresholds at 63 the level is the column code alone. The queue thresholds step from 255 to 0
  // one at a time, through a 3 or a 2 on the way, so every valid VOQ has the same count, or the valid VOQs
  // split by length between two adjacent counts.
  task automatic tie_storms(int cycles);
    bit [7:0] counts [7][3];
    counts = '{'{8'd255, 8'd255, 8'd255}, '{8'd3, 8'd255, 8'd255}, '{8'd0, 8'd255, 8'd255}, '{8'd0, 8'd2, 8'd255},
               '{8'd0, 8'd0, 8'd255}, '{8'd0, 8'd0, 8'd2}, '{8'd0, 8'd0, 8'd0}};
    for (int p = 0; p < 2; p++) begin
      xbar[p].delay_min = 1;
      xbar[p].delay_max = 4;
    end
    set_col_thresh(6'd63, 6'd63, 6'd63);
    set_thresholds(counts[0][0], counts[0][1], counts[0][2], 8'd0);

    // about 100 cells queued on each port, kept there by one new cell for each one sent
    bus_write(ADDR_CREDIT_DEPTH, 32'd0);
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < 100; i++)
        source[p].add(test_rng.below(64), 0);
    wait_sources();
    column_mode = 4;
    bus_write(ADDR_CREDIT_DEPTH, 32'd63);
    random_traffic(0, 100, '1);
    random_traffic(1, 100, '1);
    foreach (counts[k]) begin
      if (k > 0)
        for (int i = 0; i < 3; i++)
          if (counts[k][i] != counts[k-1][i])
            bus_write(ADDR_QLEN_THRESH + 12'(4 * i), {24'd0, counts[k][i]});
      wait_core(cycles);
    end
    stop_traffic();
    wait_drained(600);
    column_mode = 0;
    column_fixed = column_all(2'd0);
  endtask

`ifdef SERIEMA_VOQ_D1
  // The 64-grant bound with the queue thresholds out of order. Two cells in each of the 64 VOQs of both ports
  // fill the buffers, and with thresholds 200, 1 and 100 both lengths set b1 alone, so all 64 tie at one
  // weight. Halfway, with grants held, the thresholds go to 1, 200 and 100, which moves the tie to the weight
  // with b0 alone, of the same class. Round robin must take every VOQ once in each 64 grants, so the second
  // cell of each VOQ leaves exactly 64 cells after its first, the bound itself.
  task automatic round_robin_bound();
    int from;
    int position;
    int voq_at [int];
    int first_at [VOQS];
    voq_list_t edges;
    bit [1:0] level;
    stop_traffic();
    wait_drained(600);
    wait_credits_home();
    level = 2'(test_rng.below(4));
    column_fixed = column_all(level);
    set_col_thresh(6'd63, 6'd63, 6'd63);
    set_thresholds(8'd200, 8'd1, 8'd100, 8'd0);
    bus_write(ADDR_CREDIT_DEPTH, 32'd0);
    for (int p = 0; p < 2; p++) begin
      add_pairs(p, shuffled('1));
    end
    wait_sources();
    wait_core(8);
    if (model.queued(0) != SLOTS || model.queued(1) != SLOTS)
      fail($sformatf("set-up: %0d and %0d cells queued for the bound", model.queued(0), model.queued(1)));
    from = edge_no;
    bus_write(ADDR_CREDIT_DEPTH, 32'd63);
    wait_core(30);
    bus_write(ADDR_CREDIT_DEPTH, 32'd0);
    bus_write(ADDR_QLEN_THRESH, 32'd1);
    bus_write(ADDR_QLEN_THRESH + 12'h4, 32'd200);
    bus_write(ADDR_CREDIT_DEPTH, 32'd63);
    wait_drained(400);
    for (int p = 0; p < 2; p++) begin
      voq_at.delete();
      for (int j = 0; j < VOQS; j++) begin
        edges = sent_from(p, j, from);
        foreach (edges[i])
          voq_at[edges[i]] = j;
        if (edges.size() != 2)
          fail($sformatf("port %0d: VOQ %0d sent %0d cells of its 2", p, j, edges.size()));
        first_at[j] = -1;
      end
      position = 0;
      foreach (voq_at[at])
        if (first_at[voq_at[at]] < 0) begin
          first_at[voq_at[at]] = position++;
        end else if (position++ - first_at[voq_at[at]] != VOQS) begin
          fail($sformatf("port %0d: VOQ %0d tied at level %0d sent its second cell %0d cells after its first, 64 expected",
                         p, voq_at[at], level, position - 1 - first_at[voq_at[at]]));
        end
    end
    set_thresholds(8'd9, 8'd15, 8'd18, 8'd0);
    set_col_thresh(6'd1, 6'd3, 6'd8);
    column_fixed = column_all(2'd0);
  endtask
`endif

  function automatic bit [63:0] random_set(int size);
    bit [63:0] set;
    set = '0;
    while ($countones(set) < size)
      set[test_rng.below(64)] = 1'b1;
    return set;
  endfunction

  // At levels 1 to 3 a high count at a higher level outweighs a low count, so the storms rarely show a
  // count change at one level there. In these rounds only eight VOQs of each port hold cells, all at one
  // level. Grants are held while they queue, and then a new cell for one of them follows each cell sent, so
  // their counts move both ways. Each level has a round with 14 cells queued and a longer one with 32 at a
  // credit depth of 2. Two VOQs at count 3 can only join the valid leaves in one cycle when their credits
  // come back together, and that is what gives a tie at count 3 after a grant at a lower count.
  task automatic level_rounds();
    bit [63:0] group [2];
    bit busy;
    set_thresholds(8'd2, 8'd3, 8'd4, 8'd0);
    for (int p = 0; p < 2; p++) begin
      xbar[p].delay_min = 4;
      xbar[p].delay_max = 12;
    end
    for (int round = 0; round < 8; round++) begin
      busy = round % 2;
      bus_write(ADDR_CREDIT_DEPTH, 32'd0);
      column_fixed = column_all(2'(round / 2));
      for (int p = 0; p < 2; p++) begin
        group[p] = random_set(8);
        source[p].dest_set = group[p];
        repeat (busy ? 32 : 14)
          source[p].add(source[p].random_dest(), 0);
      end
      wait_sources();
      bus_write(ADDR_CREDIT_DEPTH, busy ? 32'd2 : 32'd63);
      random_traffic(0, 100, group[0]);
      random_traffic(1, 100, group[1]);
      wait_core(busy ? 300 : 150);
      stop_traffic();
      wait_drained(400);
    end
    column_fixed = column_all(2'd0);
  endtask

  // Ties by class and by the last grant before them, and the mask bits that decided one. Every class of
  // both ports must have ties after a grant in the same class, at the same level only and at the same count
  // only. Ties after a grant at another level and count, or after no grant, are only counted, because a few
  // classes rarely meet them.
  function automatic void tie_report();
    string names [4];
    string line;
    int decided;
    names = '{"the same class", "the same level", "the same count", "another class or none"};
    for (int p = 0; p < 2; p++) begin
      for (int kind = 0; kind < 4; kind++) begin
        line = "";
        for (int c = 0; c < CLASSES; c++) begin
          line = {line, $sformatf(" %0d", tie_total[p][kind][c])};
          if (tie_total[p][kind][c] == 0 && kind != TIE_OTHER)
            fail($sformatf("set-up: port %0d class %0d had no tie after a grant in %s", p, c, names[kind]));
        end
        $display("port %0d ties by class after a grant in %s:%s", p, names[kind], line);
      end
      for (int same = 1; same >= 0; same--) begin
        decided = 0;
        for (int c = 0; c < CLASSES; c++)
          decided += $countones(tie_decided[p][same][0][c]) + $countones(tie_decided[p][same][1][c]);
        $display("port %0d mask bits at 0 and at 1 that decided a tie after a grant in %s: %0d of %0d", p,
                 names[same ? TIE_SAME : TIE_OTHER], decided, 2 * VOQS * CLASSES);
      end
    end
  endfunction

  task automatic test_tie_classes();
    tie_behind_heavier();
    for (int p = 0; p < 2; p++) begin
      xbar[p].delay_min = 4;
      xbar[p].delay_max = 12;
    end
    two_tie_groups();
    survey_ties = 1;
    tie_storms(400);
    level_rounds();
    survey_ties = 0;
    tie_report();
`ifdef SERIEMA_VOQ_D1
    round_robin_bound();
`endif
    bus_write(ADDR_CREDIT_DEPTH, 32'd16);
    set_thresholds(8'd9, 8'd15, 8'd18, 8'd0);
    set_col_thresh(6'd1, 6'd3, 6'd8);
    read_config();
    finish_test();
  endtask

  // FIRST TIES AFTER A CORE RESET
  // Round r puts column j at level (j + r) mod 4. On port p the class of level L and count n is held by two
  // VOQs of that level, the lower one at position (4n + 8p - r / 4) mod 16 among the 16 columns of the level
  // (14 in place of 15) and the other one next above it. Over the rounds each class of each port has
  // RESET_ROUNDS different lowest VOQs, and the two ports together cover VOQs 0 to 59 in every class.
  localparam int RESET_ROUNDS = 32;

  function automatic voq_list_t round_pair(int r, int p, int level, int count);
    voq_list_t pair;
    int position;
    int offset;
    position = ((4 * count + 8 * p - r / 4) % 16 + 16) % 16;
    if (position == 15)
      position = 14;
    offset = ((level - r) % 4 + 4) % 4;
    pair.push_back(4 * position + offset);
    pair.push_back(4 * position + 4 + offset);
    return pair;
  endfunction

  function automatic int credits_in_use(int p);
    int sum = 0;
    for (int j = 0; j < VOQS; j++)
      sum += model.used(p, j);
    return sum;
  endfunction

  // Column levels and the tied pair of each class in one round, -1 where a class has no pair
  bit [1:0] round_level [VOQS];
  int round_low [2][CLASSES];
  int round_high [2][CLASSES];
`ifdef SERIEMA_VOQ_D1
  bit [63:0] reset_bits [2][CLASSES];        // mask bits that decided a first tie, by port and class
`endif

  function automatic void released_plan(int r);
    voq_list_t pair;
    for (int j = 0; j < VOQS; j++)
      round_level[j] = 2'((j + r) % 4);
    for (int p = 0; p < 2; p++)
      for (int level = 0; level < 4; level++)
        for (int count = 0; count < NUM_THRESH + 1; count++) begin
          pair = round_pair(r, p, level, count);
          round_low[p][level * (NUM_THRESH + 1) + count] = pair[0];
          round_high[p][level * (NUM_THRESH + 1) + count] = pair[1];
        end
  endfunction

  // Queue thresholds 2, 3 and 4 give counts 0 to 3 to lengths 1 to 4. With grants held, each class gets its
  // pair, and then the credit depth goes to 1 while the crossbar keeps every credit, so each VOQ is granted
  // once, in order of weight. The first grant in each class is a tie that the reset value of its mask decides.
  task automatic reset_round(int r);
    voq_list_t dests;
    int id;
    int waited;
    int c;
    int swap;
    int planned;

    core_reset(2 * FLIGHT_CYCLES, 0.15 + 0.7 * real'(test_rng.below(100)) / 100.0);
    wait_core_out_of_reset();
    while ($realtime < core_release_time + 4 * ahb_period)
      wait_bus(1);
    bus_write(ADDR_CREDIT_DEPTH, 32'd0);

    // load
    xbar[0].held = '1;
    xbar[1].held = '1;
    for (int j = 0; j < VOQS; j++)
      set_column(j, round_level[j]);
    void'(bus_post(1'b1, ADDR_QLEN_THRESH, 32'd2));
    void'(bus_post(1'b1, ADDR_QLEN_THRESH + 12'h4, 32'd3));
    id = bus_post(1'b1, ADDR_QLEN_THRESH + 12'h8, 32'd4);
    planned = 0;
    for (int p = 0; p < 2; p++) begin
      dests.delete();
      for (int level = 0; level < 4; level++)
        for (int count = 0; count < NUM_THRESH + 1; count++) begin
          c = level * (NUM_THRESH + 1) + count;
          if (round_low[p][c] < 0)
            continue;
          planned += 2;
          repeat (count + 1)
            dests.push_back(round_low[p][c]);
          repeat (count + 1)
            dests.push_back(round_high[p][c]);
        end
      for (int i = dests.size() - 1; i > 0; i--) begin
        c = test_rng.below(i + 1);
        swap = dests[i];
        dests[i] = dests[c];
        dests[c] = swap;
      end
      foreach (dests[i])
        source[p].add(dests[i], 0);
    end
    wait_sources();
    bus_wait(id);
    wait_core(4);

    // release
    bus_write(ADDR_CREDIT_DEPTH, 32'd1);
    waited = 0;
    while (credits_in_use(0) + credits_in_use(1) < planned && waited < 200) begin
      wait_core(1);
      waited++;
    end
    wait_core(4);
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < CLASSES; c++)
        if (round_low[p][c] >= 0 && reset_tie[p][c] != round_low[p][c])
          fail($sformatf("set-up: round %0d port %0d class %0d: first tie after the reset at VOQ %0d, planned %0d", r,
                         p, c, reset_tie[p][c], round_low[p][c]));
`ifdef SERIEMA_VOQ_D1
        else if (round_low[p][c] >= 0)
          reset_bits[p][c][round_low[p][c]] = 1'b1;
`endif
  endtask

`ifdef SERIEMA_VOQ_D1
  // ALL RESET BITS OF THE CLASS MASKS
  // Bit j of a class mask decides a first tie after a core reset only when VOQ j is the lower of a tied pair,
  // so every bit 0 to 62 takes a round of its own. Further rounds are planned from the bits still open. The
  // columns of offset j mod 4 take one level each, in the order that opens most bits. VOQs 60 to 62 have no
  // partner above them at their rotated level, so while one of them is open the columns 60 to 63 all take one
  // level and hold two pairs of each port. Classes whose pair opens no bit stay empty.
  localparam int PLANNED_ROUNDS = 60;

  function automatic int bits_open(int p, int c);
    return 63 - $countones(reset_bits[p][c][62:0]);
  endfunction

  function automatic int bit_weight(int p, int c);
    return 1 + bits_open(p, c) * bits_open(p, c);
  endfunction

  function automatic bit bit_open(int p, int c, int j);
    return j < 63 && !reset_bits[p][c][j];
  endfunction

  // The pairs of every class in one layout and their weighted count of bits opened, or -1 when a class
  // finds no pair.
  function automatic int plan_layout(int order [4], int block, ref bit [1:0] level [VOQS], ref int low [2][CLASSES],
                                     ref int high [2][CLASSES]);
    int matchings [3][4];
    bit [VOQS-1:0] used;
    int gain;
    int best;
    int pick;
    int value;
    int count;
    int fewest;
    int chosen;
    voq_list_t columns;
    voq_list_t left;
    int options [CLASSES];
    int first_option [CLASSES];

    matchings = '{'{62, 63, 60, 61}, '{61, 63, 60, 62}, '{61, 62, 60, 63}};
    for (int j = 0; j < VOQS; j++)
      level[j] = 2'(order[j % 4]);
    if (block >= 0)
      for (int j = 60; j < VOQS; j++)
        level[j] = 2'(block);
    gain = 0;
    for (int p = 0; p < 2; p++) begin
      used = '0;
      for (int c = 0; c < CLASSES; c++)
        low[p][c] = -1;

      // two pairs of the block, the one that opens 61 or 62 first
      if (block >= 0) begin
        best = -1;
        pick = 0;
        for (int b = 0; b < NUM_THRESH + 1; b++)
          for (int a = 0; a < NUM_THRESH + 1; a++) begin
            if (a == b)
              continue;
            for (int m = 0; m < 3; m++) begin
              value = int'(bit_open(p, block * (NUM_THRESH + 1) + b, matchings[m][0])) *
                      bit_weight(p, block * (NUM_THRESH + 1) + b)
                      + int'(bit_open(p, block * (NUM_THRESH + 1) + a, matchings[m][2])) *
                      bit_weight(p, block * (NUM_THRESH + 1) + a);
              if (value > best) begin
                best = value;
                pick = 16 * b + 4 * a + m;
              end
            end
          end
        low[p][block * (NUM_THRESH + 1) + pick / 16] = matchings[pick % 4][0];
        high[p][block * (NUM_THRESH + 1) + pick / 16] = matchings[pick % 4][1];
        low[p][block * (NUM_THRESH + 1) + (pick / 4) % 4] = matchings[pick % 4][2];
        high[p][block * (NUM_THRESH + 1) + (pick / 4) % 4] = matchings[pick % 4][3];
        used[63:60] = 4'hF;
        gain += best;
      end

      // the other classes of each level, the one with fewest pairs that open a bit first
      for (int l = 0; l < 4; l++) begin
        columns.delete();
        for (int j = 0; j < VOQS; j++)
          if (level[j] == 2'(l) && !used[j])
            columns.push_back(j);
        left.delete();
        for (int n = 0; n < NUM_THRESH + 1; n++)
          if (low[p][l * (NUM_THRESH + 1) + n] < 0)
            left.push_back(l * (NUM_THRESH + 1) + n);
        while (left.size() != 0) begin
          fewest = 1 << 20;
          chosen = 0;
          foreach (left[k]) begin
            count = 0;
            first_option[left[k]] = -1;
            for (int i = 0; i + 1 < columns.size(); i++)
              if (!used[columns[i]] && !used[columns[i + 1]] && bit_open(p, left[k], columns[i])) begin
                if (count == 0)
                  first_option[left[k]] = i;
                count++;
              end
            options[left[k]] = (count == 0) ? 999 : count;
            if (options[left[k]] < fewest) begin
              fewest = options[left[k]];
              chosen = k;
            end
          end
          pick = first_option[left[chosen]];
          if (pick < 0)
            for (int i = 0; i + 1 < columns.size() && pick < 0; i++)
              if (!used[columns[i]] && !used[columns[i + 1]])
                pick = i;
          if (pick < 0)
            return -1;
          if (bit_open(p, left[chosen], columns[pick]))
            gain += bit_weight(p, left[chosen]);
          low[p][left[chosen]] = columns[pick];
          high[p][left[chosen]] = columns[pick + 1];
          used[columns[pick]] = 1'b1;
          used[columns[pick + 1]] = 1'b1;
          left.delete(chosen);
        end
      end
    end
    return gain;
  endfunction

  // The best layout over every order of the four levels and, while VOQs 60 to 62 are open, every level of
  // the block. A class whose pair opens no bit is left empty.
  function automatic void extra_plan();
    bit [1:0] level [VOQS];
    int low [2][CLASSES];
    int high [2][CLASSES];
    int order [4];
    int best;
    int gain;
    bit block_open;

    block_open = 0;
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < CLASSES; c++)
        for (int j = 60; j < 63; j++)
          block_open |= bit_open(p, c, j);
    best = -1;
    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++)
        for (int c = 0; c < 4; c++)
          for (int d = 0; d < 4; d++) begin
            if (a == b || a == c || a == d || b == c || b == d || c == d)
              continue;
            order = '{a, b, c, d};
            for (int block = block_open ? 0 : -1; block < (block_open ? 4 : 0); block++) begin
              gain = plan_layout(order, block, level, low, high);
              if (gain > best) begin
                best = gain;
                round_level = level;
                round_low = low;
                round_high = high;
              end
            end
          end
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < CLASSES; c++)
        if (round_low[p][c] >= 0 && !bit_open(p, c, round_low[p][c]))
          round_low[p][c] = -1;
  endfunction

  function automatic int bits_decided();
    int sum = 0;
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < CLASSES; c++)
        sum += 63 - bits_open(p, c);
    return sum;
  endfunction

  // VOQ 0 TIED AFTER A CORE RESET
  // Round-robin bit 0 is 0 after every grant, so VOQ 0 shows a class's mask only while it still holds its
  // reset value, at the first grant in the class and at the grant right after it. VOQ 0 and one other VOQ of
  // each port are tied at count 0 while column 0 and theirs step through levels 0 to 3. At each level the
  // first grant goes to VOQ 0 and the next to the other VOQ, judged at the egress as well as by the model.
  task automatic tied_voq_zero();
    int other [2];
    int from [4];
    voq_list_t edges;
    voq_list_t zero;

    core_reset(2 * FLIGHT_CYCLES, 0.15 + 0.7 * real'(test_rng.below(100)) / 100.0);
    wait_core_out_of_reset();
    while ($realtime < core_release_time + 4 * ahb_period)
      wait_bus(1);
    bus_write(ADDR_CREDIT_DEPTH, 32'd0);
    set_thresholds(8'd255, 8'd255, 8'd255, 8'd0);
    set_col_thresh(6'd63, 6'd63, 6'd63);
    xbar[0].held = '0;
    xbar[1].held = '0;
    column_fixed = column_all(2'd3);
    other[0] = test_rng.range(1, 31);
    other[1] = test_rng.range(32, 63);
    set_column(0, 2'd0);
    set_column(other[0], 2'd0);
    set_column(other[1], 2'd0);
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < 24; i++) begin
        source[p].add(0, 0);
        source[p].add(other[p], 0);
      end
    wait_sources();
    wait_core(8);

    // A level set after edge E is driven after E + 1 and first weighs the grant of E + 4, which the
    // crossbar takes at E + 7.
    from[0] = edge_no;
    bus_write(ADDR_CREDIT_DEPTH, 32'd63);
    wait_core(10);
    for (int l = 1; l < 4; l++) begin
      set_column(0, 2'(l));
      set_column(other[0], 2'(l));
      set_column(other[1], 2'(l));
      from[l] = edge_no + 7;
      wait_core(10);
    end
    wait_drained(200);
    for (int p = 0; p < 2; p++)
      for (int l = 0; l < 4; l++) begin
        if (reset_tie[p][l * (NUM_THRESH + 1)] != 0)
          fail($sformatf("set-up: port %0d level %0d: first tie after the reset at VOQ %0d, planned 0", p, l,
                         reset_tie[p][l * (NUM_THRESH + 1)]));
        zero = sent_from(p, 0, from[l]);
        edges = sent_from(p, other[p], from[l]);
        if (zero.size() == 0 || edges.size() == 0 || edges[0] != zero[0] + 1)
          fail($sformatf("port %0d level %0d: VOQ 0 and VOQ %0d were not granted one after the other (%0d, %0d)", p,
                         l, other[p], (zero.size() != 0) ? zero[0] : -1, (edges.size() != 0) ? edges[0] : -1));
      end
    column_fixed = column_all(2'd0);
  endtask
`endif

  task automatic test_tie_resets();
    int extra;
    survey_ties = 1;
    for (int p = 0; p < 2; p++) begin
      xbar[p].delay_min = 4;
      xbar[p].delay_max = 12;
    end
    column_mode = 0;
    for (int r = 0; r < RESET_ROUNDS; r++) begin
      released_plan(r);
      reset_round(r);
    end
    if (reset_tie_clash)
      fail("set-up: model states disagreed on a first tie after a reset");
    $display("tie_resets: %0d core resets, each class of both ports first granted in a tie at the planned VOQ",
             RESET_ROUNDS);
`ifdef SERIEMA_VOQ_D1
    $display("tie_resets: %0d of %0d reset bits of the class masks decided a first tie", bits_decided(),
             2 * CLASSES * 63);
    for (extra = 0; extra < PLANNED_ROUNDS && bits_decided() < 2 * CLASSES * 63; extra++) begin
      extra_plan();
      reset_round(RESET_ROUNDS + extra);
    end
    if (bits_decided() < 2 * CLASSES * 63)
      fail($sformatf("set-up: %0d reset bits of the class masks never decided a first tie",
                     2 * CLASSES * 63 - bits_decided()));
    if (reset_tie_clash)
      fail("set-up: model states disagreed on a first tie after a reset");
    $display("tie_resets: %0d planned rounds more, %0d of %0d reset bits decided a first tie", extra,
             bits_decided(), 2 * CLASSES * 63);
    tied_voq_zero();
`endif
    survey_ties = 0;
    bus_write(ADDR_CREDIT_DEPTH, 32'd16);
    set_thresholds(8'd9, 8'd15, 8'd18, 8'd0);
    column_fixed = column_all(2'd0);
    read_config();
    finish_test();
  endtask

  task automatic test_registers();
    bit [31:0] patterns [3];
    bit [11:0] unmapped [9];
    int id;
    int last;

    // reset values
    for (int a = 0; a < 32; a++)
      bus_check(12'(4 * a));
    unmapped = '{12'h080, 12'h0FC, 12'h100, 12'h204, 12'h400, 12'h7FC, 12'h800, 12'hA5C, 12'hFFC};
    foreach (unmapped[i])
      bus_check(unmapped[i]);
`ifdef SERIEMA_VOQ_D1
    expect_register(ADDR_VERSION, 32'h0001_0001);
    expect_peak(0, 0);
    expect_peak(1, 0);
`endif

    // read and write registers
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5};
    foreach (patterns[i]) begin
      bus_write(ADDR_CREDIT_DEPTH, patterns[i]);
      bus_write(ADDR_COL_THRESH, ~patterns[i]);
      for (int k = 0; k < 8; k++)
        bus_write(ADDR_QLEN_THRESH + 12'(4 * k), patterns[i] ^ 32'(k * 32'h0101_0101));
      read_config();
    end
    bus_write(ADDR_CREDIT_DEPTH, 32'd16);
    set_thresholds(8'd12, 8'd21, 8'd27, 8'd30);
    set_col_thresh(6'd1, 6'd3, 6'd8);

    // read-only and unmapped addresses ignore writes
    bus_write(ADDR_VERSION, test_rng.next());
    bus_write(ADDR_PARAMS, test_rng.next());
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 4; k++)
        bus_write(counter_address(p, k), 32'h0000_0055);
    foreach (unmapped[i])
      bus_write(unmapped[i], test_rng.next());
    for (int a = 0; a < 32; a++)
      bus_check(12'(4 * a));

    // sizes and alignment
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      id = bus_post(1'b1, ADDR_CREDIT_DEPTH, 32'd5, 3'(size));
      bus_wait(id);
      id = bus_post(1'b0, ADDR_COL_THRESH, 32'd0, 3'(size));
      bus_wait(id);
    end
    for (int offset = 1; offset < 4; offset++) begin
      id = bus_post(1'b1, ADDR_CREDIT_DEPTH + 12'(offset), 32'd7);
      bus_wait(id);
      id = bus_post(1'b0, ADDR_QLEN_THRESH + 12'(offset), 32'd0);
      bus_wait(id);
      id = bus_post(1'b1, 12'h0A0 + 12'(offset), 32'd7);
      bus_wait(id);
    end
    read_config();

    // IDLE, BUSY and unselected transfers
    id = bus_post(1'b1, ADDR_CREDIT_DEPTH, 32'd9, 3'd2, 2'b00);
    bus_wait(id);
    id = bus_post(1'b1, ADDR_CREDIT_DEPTH, 32'd9, 3'd2, 2'b01);
    bus_wait(id);
    id = bus_post(1'b1, ADDR_CREDIT_DEPTH, 32'd9, 3'd2, 2'b10, 1'b0);
    bus_wait(id);
    bus_check(ADDR_CREDIT_DEPTH);

    // back-to-back transfers
    void'(bus_post(1'b1, ADDR_COL_THRESH, 32'h0010_0804));
    void'(bus_post(1'b0, ADDR_COL_THRESH, 32'd0));
    void'(bus_post(1'b1, ADDR_QLEN_THRESH + 12'h4, 32'd17, 3'd2, 2'b11));
    void'(bus_post(1'b0, ADDR_QLEN_THRESH + 12'h4, 32'd0, 3'd2, 2'b11));
    void'(bus_post(1'b1, ADDR_CREDIT_DEPTH, 32'd3, 3'd1));
    void'(bus_post(1'b0, ADDR_VERSION, 32'd0));
    last = bus_post(1'b0, ADDR_CREDIT_DEPTH, 32'd0);
    bus_wait(last);
    bus_write(ADDR_COL_THRESH, 32'h0008_0301);
    bus_write(ADDR_QLEN_THRESH + 12'h4, 32'd21);

    // counters under traffic, then settled
    for (int i = 0; i < 100; i++)
      add_random(0, 0, 64, 2);
    for (int i = 0; i < 77; i++)
      source[1].add(test_rng.below(64), 0);
    while (source[0].busy() || source[1].busy()) begin
      bus_check(random_counter(2));
      if (model.used(0, 45) == 0)
        xbar[0].stray = one_hot(45);
    end
    wait_drained(300);
    wait_core(20);
    read_counters();
`ifdef SERIEMA_VOQ_D1
    peak_restarts();
`endif
    finish_test();
  endtask

  task automatic run_test();
    start();
    case (test_name)
      "workload": test_workload();
      "idle_latency": test_idle_latency();
      "weight_zero": test_weight_zero();
      "back_to_back": test_back_to_back();
      "sparse_feed": test_sparse_feed();
      "credits": test_credits();
      "extremes": test_extremes();
      "core_reset": test_core_reset();
      "bus_reset": test_bus_reset();
      "registers": test_registers();
      "tie_classes": test_tie_classes();
      "tie_resets": test_tie_resets();
      "short_core_reset": test_short_core_reset();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  endtask

  // SET-UP
  initial begin
    // a start from random state may give the clocks an edge here, which the cycle processes skip
    finished = 1;
    clk_core = 1'b0;
    hclk = 1'b0;
    errors = 0;
    seed = 1;
    test_name = "workload";
    core_period = 1.111;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    core_low = real'($rtoi(core_period * 500.0 + 0.5)) / 1000.0;
    core_high = core_period - core_low;
    ahb_period = 4.444;
    test_rng = new(64'(seed) * 64'd3 + 64'd1);
    core_rng = new(64'(seed) * 64'd5 + 64'd2);
    bus_rng = new(64'(seed) * 64'd7 + 64'd3);
    // At 1.111 ns hclk edges stay clear of clk_core edges. The phase moves with the seed.
    ahb_phase = 0.06 + 0.9 * real'(test_rng.below(1000)) / 1000.0;
    if (ahb_phase > 0.50 && ahb_phase < 0.62)
      ahb_phase = ahb_phase + 0.2;
    ahb_phase = ahb_phase + core_period * real'(test_rng.below(4));
    model = new(NUM_THRESH, FLIGHT_CYCLES);
    for (int p = 0; p < 2; p++) begin
      random_source stream;
      stream = new(64'(seed) * 64'd11 + 64'(p));
      source[p] = new(p, stream);
      stream = new(64'(seed) * 64'd13 + 64'(p));
      xbar[p] = new(stream, FLIGHT_CYCLES);
      old_late_seen[p] = 0;
      ready_prev[p] = 0;
      drive_valid[p] = 0;
      drive_cell[p] = '0;
      drive_credit[p] = '0;
      ing_valid[p] = 1'b0;
      ing_data[p] = '0;
      ing_dest[p] = '0;
      ing_len[p] = '0;
      ing_last[p] = 1'b0;
      crd_return[p] = '0;
      window_cells[p] = 0;
    end
    drive_column = '0;
    column_fixed = '0;
    column_other = '0;
    column_mode = 0;
    col_code = '0;
    edge_no = 0;
    pin_prev = 1'b1;
    core_pin = 1'b0;
    reset_low_edge = -100;
    reset_high_edge = -100;
    core_assert_time = 0.0;
    core_entered_time = 1.0e12;
    core_release_time = 0.0;
    measure_latency = 0;
    worst_idle_latency = 0;
    idle_cells = 0;
    window_from = 0;
    window_to = 0;
    depth_log.delete();
    depth_log.push_back(16);
    bus_low_edges = 0;
    bus_high_edges = 0;
    bus_was_low = 1;
    bus_hold_off = 1;
    bus_next_id = 0;
    bus_owner = 1'b0;
    short_reset_allowed = 0;
    survey_ties = 0;
    reset_tie_clash = 0;
    for (int p = 0; p < 2; p++) begin
      next_class[p] = -1;
      last_class[p] = -1;
      for (int k = 0; k < CLASSES; k++) begin
        reset_tie[p][k] = -1;
        for (int kind = 0; kind < 4; kind++)
          tie_total[p][kind][k] = 0;
        for (int same = 0; same < 2; same++) begin
          tie_decided[p][same][0][k] = '0;
          tie_decided[p][same][1][k] = '0;
        end
      end
    end
    phase_active = 0;
    phase_error_first = 0;
    phase_seq = 0;
    phase_held = 0;
    idle_phase = 0;
    idle_phase_id = -1;
    aborted_seq = 0;
    bus_okay_count = 0;
    bus_error_count = 0;
    watchdog_cycles = 14000;
`ifdef SERIEMA_VOQ_D1
    // the planned rounds of tie_resets
    if (test_name == "tie_resets")
      watchdog_cycles = 24000;
`endif
    core_fall_ps = -1;
    bus_fall_ps = -1;
    core_fell_ps = -1;
    bus_fell_ps = -1;
    core_cycle_ps = -1;
    bus_cycle_ps = -1;
    scan_en = 1'b0;
    scan_in = 8'd0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'd0;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'd0;
    hmastlock = 1'b0;
    hwdata = '0;
    bus_next = '{sel: 1'b0, addr: '0, trans: 2'd0, write: 1'b0, size: 3'd2, burst: 3'd0, prot: 4'd0, lock: 1'b0,
                 wdata: '0};
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    #(0.01);
    finished = 0;
    fork
      begin
        #(core_low - 0.01);
        forever begin
          clk_core = 1'b1;
          core_fall_ps = time_ps($realtime) + time_ps(core_high);
          #(core_high);
          core_fell_ps = time_ps($realtime);
          clk_core = 1'b0;
          #(core_low);
        end
      end
      begin
        #(ahb_phase - 0.01);
        forever begin
          hclk = 1'b1;
          bus_fall_ps = time_ps($realtime) + time_ps(ahb_period / 2.0);
          #(ahb_period / 2.0);
          bus_fell_ps = time_ps($realtime);
          hclk = 1'b0;
          #(ahb_period / 2.0);
        end
      end
      begin
        #(real'(watchdog_cycles) * core_period);
        fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    $display("run %s seed %0d: clk_core %0.3f ns, hclk %0.3f ns at phase %0.3f ns", test_name, seed, core_period,
             ahb_period, ahb_phase);
    run_test();
  end

endmodule
