`timescale 1ns/1ps

package seriema_voq_model_pkg;

  localparam int VOQS = 64;
  localparam int SLOTS = 128;

  typedef struct packed {
    bit [511:0] data;
    bit [5:0]   dest;
    bit [5:0]   len;
    bit         last;
  } cell_t;

  typedef struct packed {
    bit [5:0]      depth;
    bit [2:0][5:0] col_thresh;
    bit [7:0][7:0] qlen_thresh;
  } config_t;

  // REGISTER MAP
  localparam bit [11:0] ADDR_VERSION = 12'h000;
  localparam bit [11:0] ADDR_PARAMS = 12'h004;
  localparam bit [11:0] ADDR_CREDIT_DEPTH = 12'h008;
  localparam bit [11:0] ADDR_COL_THRESH = 12'h00C;
  localparam bit [11:0] ADDR_QLEN_THRESH = 12'h010;
  localparam bit [11:0] ADDR_COUNTERS = 12'h040;
`ifdef SERIEMA_VOQ_D1
  localparam bit [31:0] VERSION_VALUE = 32'h0001_0001;
`else
  localparam bit [31:0] VERSION_VALUE = 32'h0001_0000;
`endif

  localparam int REG_UNMAPPED = 0;
  localparam int REG_VERSION = 1;
  localparam int REG_PARAMS = 2;
  localparam int REG_CREDIT_DEPTH = 3;
  localparam int REG_COL_THRESH = 4;
  localparam int REG_QLEN_THRESH = 5;
  localparam int REG_ING_CELLS = 6;
  localparam int REG_EGR_CELLS = 7;
  localparam int REG_CRD_ERRORS = 8;
  localparam int REG_FREE_SLOTS = 9;
  localparam int REG_PEAK_CELLS = 10;

  // A VOQ tied at the largest weight is granted within this many grants at that weight
  localparam int TIE_GRANTS = 64;

  // Counter reads are judged over the data phase, widened by this many edges
  // of pipeline in either direction.
  localparam int COUNTER_LAG = 3;
  localparam int COUNTER_LEAD = 2;

`ifdef SERIEMA_VOQ_D1
  // The peak of an edge is folded in this many edges later, once the cells
  // sent around it are known.
  localparam int PEAK_DELAY = 2;
  localparam int PEAK_LOG = 96;        // edges of peak history kept for reads
`endif

  function automatic bit [11:0] counter_address(int port, int index);
    return ADDR_COUNTERS + 12'(32 * port) + 12'(4 * index);
  endfunction

`ifdef SERIEMA_VOQ_D1
  function automatic bit [11:0] peak_address(int port);
    return counter_address(port, 4);
  endfunction
`endif

  // Register kind at a word address; index is the threshold number or the port.
  function automatic int register_kind(bit [11:0] addr, int num_thresh, output int index);
    index = 0;
    if (addr == ADDR_VERSION)
      return REG_VERSION;
    if (addr == ADDR_PARAMS)
      return REG_PARAMS;
    if (addr == ADDR_CREDIT_DEPTH)
      return REG_CREDIT_DEPTH;
    if (addr == ADDR_COL_THRESH)
      return REG_COL_THRESH;
    if (addr >= ADDR_QLEN_THRESH && addr < ADDR_QLEN_THRESH + 12'h020) begin
      index = int'(12'(addr - ADDR_QLEN_THRESH)) / 4;
      return (index < num_thresh) ? REG_QLEN_THRESH : REG_UNMAPPED;
    end
    if (addr >= ADDR_COUNTERS && addr < ADDR_COUNTERS + 12'h040) begin
      index = int'(12'(addr - ADDR_COUNTERS)) / 32;
      case (int'(12'(addr - ADDR_COUNTERS)) % 32)
        0: return REG_ING_CELLS;
        4: return REG_EGR_CELLS;
        8: return REG_CRD_ERRORS;
        12: return REG_FREE_SLOTS;
`ifdef SERIEMA_VOQ_D1
        16: return REG_PEAK_CELLS;
`endif
        default: return REG_UNMAPPED;
      endcase
    end
    return REG_UNMAPPED;
  endfunction

  function automatic config_t reset_config(int num_thresh);
    config_t cfg;
    int sum;
    cfg = '0;
    cfg.depth = 6'd16;
    cfg.col_thresh[0] = 6'd1;
    cfg.col_thresh[1] = 6'd3;
    cfg.col_thresh[2] = 6'd8;
    sum = 0;
    for (int k = 0; k < num_thresh; k++) begin
      sum += num_thresh - k;
      cfg.qlen_thresh[k] = 8'(3 * sum);
    end
    return cfg;
  endfunction

  function automatic string cell_text(cell_t item);
    return $sformatf("dest %0d len %0d last %0d tag %08h", item.dest, item.len, item.last, item.data[31:0]);
  endfunction

  // ONE PORT
  class voq_port_model;
    int num_thresh;
    int flight_cycles;

    int len[VOQS];
    int used[VOQS];
    int flight[VOQS];
    int recent_grants[$];            // G(m-1) at the back, G(m-F) at the front
    int weight[VOQS];
    bit eligible[VOQS];
    bit last_unit[VOQS];
    bit [VOQS-1:0] masks[];          // round-robin mask of each weight class
    bit [VOQS-1:0] open_bits[];      // mask bits left open where model states were merged
    int tie_wait[VOQS];              // grants at its class and weight while it was valid and tied
    int tie_class[VOQS];
    int grant;                       // -1 when no grant was registered
    bit input_valid;
    cell_t input_cell;
    bit [VOQS-1:0] credit_q;
    bit [2*VOQS-1:0] column_q;
    cell_t queue[VOQS][$];
    bit [1:0] pipe_valid;
    cell_t pipe_cell[2];
    bit egress_valid;
    cell_t egress_cell;
    bit stray;
    bit [VOQS-1:0] valid_history[3];     // valid leaves of the last three grants, newest first
    string fault;

    function new(int num_thresh, int flight_cycles);
      this.num_thresh = num_thresh;
      this.flight_cycles = flight_cycles;
      masks = new[4 * (num_thresh + 1)];
      open_bits = new[4 * (num_thresh + 1)];
      reset();
    endfunction

    function void reset();
      foreach (masks[c]) begin
        masks[c] = '1;
        open_bits[c] = '0;
      end
      for (int j = 0; j < VOQS; j++) begin
        tie_wait[j] = 0;
        tie_class[j] = -1;
        len[j] = 0;
        used[j] = 0;
        flight[j] = 0;
        weight[j] = 0;
        eligible[j] = 0;
        last_unit[j] = 0;
        queue[j].delete();
      end
      recent_grants.delete();
      grant = -1;
      input_valid = 0;
      input_cell = '0;
      credit_q = '0;
      column_q = '0;
      pipe_valid = '0;
      pipe_cell[0] = '0;
      pipe_cell[1] = '0;
      egress_valid = 0;
      egress_cell = '0;
      stray = 0;
      valid_history[0] = '0;
      valid_history[1] = '0;
      valid_history[2] = '0;
    endfunction

    function voq_port_model copy();
      voq_port_model other = new(num_thresh, flight_cycles);
      other.len = len;
      other.used = used;
      other.flight = flight;
      other.recent_grants = recent_grants;
      other.weight = weight;
      other.eligible = eligible;
      other.last_unit = last_unit;
      other.masks = masks;
      other.open_bits = open_bits;
      other.tie_wait = tie_wait;
      other.tie_class = tie_class;
      other.grant = grant;
      other.input_valid = input_valid;
      other.input_cell = input_cell;
      other.credit_q = credit_q;
      other.column_q = column_q;
      for (int j = 0; j < VOQS; j++)
        other.queue[j] = queue[j];
      other.pipe_valid = pipe_valid;
      other.pipe_cell = pipe_cell;
      other.egress_valid = egress_valid;
      other.egress_cell = egress_cell;
      other.stray = stray;
      other.valid_history = valid_history;
      other.fault = fault;
      return other;
    endfunction

    function bit same_as(voq_port_model other);
      if (masks != other.masks || open_bits != other.open_bits)
        return 0;
      return same_but_masks(other);
    endfunction

    function bit same_but_masks(voq_port_model other);
      if (grant != other.grant || input_valid != other.input_valid)
        return 0;
      if (input_cell != other.input_cell || credit_q != other.credit_q || column_q != other.column_q)
        return 0;
      if (pipe_valid != other.pipe_valid || egress_valid != other.egress_valid)
        return 0;
      if (pipe_cell[0] != other.pipe_cell[0] || pipe_cell[1] != other.pipe_cell[1])
        return 0;
      if (egress_cell != other.egress_cell || recent_grants != other.recent_grants)
        return 0;
      for (int j = 0; j < VOQS; j++) begin
        if (len[j] != other.len[j] || used[j] != other.used[j] || weight[j] != other.weight[j])
          return 0;
        if (eligible[j] != other.eligible[j] || last_unit[j] != other.last_unit[j])
          return 0;
        if (queue[j].size() != other.queue[j].size())
          return 0;
        for (int i = 0; i < queue[j].size(); i++)
          if (queue[j][i] != other.queue[j][i])
            return 0;
      end
      return 1;
    endfunction

    // Mask bits that differ between two merged states are left open
    function void widen(voq_port_model other);
      foreach (masks[c]) begin
        open_bits[c] = open_bits[c] | other.open_bits[c] | (masks[c] ^ other.masks[c]);
        masks[c] = masks[c] & ~open_bits[c];
      end
    endfunction

    function int column_level(int j, config_t cfg);
      int from_flight;
      int from_code;
      from_flight = int'(flight[j] >= cfg.col_thresh[0]) + int'(flight[j] >= cfg.col_thresh[1])
                    + int'(flight[j] >= cfg.col_thresh[2]);
      from_code = int'(column_q[2*j +: 2]);
      return (from_code > from_flight) ? from_code : from_flight;
    endfunction

    // {a2, b[T-1:T/2], a1, b[T/2-1:0], a0}
    function int encode_weight(int length, int level, config_t cfg);
      int w;
      w = int'(level == 0);
      for (int k = num_thresh - 1; k >= num_thresh / 2; k--)
        w = 2 * w + int'(length >= int'(cfg.qlen_thresh[k]));
      w = 2 * w + int'(level <= 1);
      for (int k = num_thresh / 2 - 1; k >= 0; k--)
        w = 2 * w + int'(length >= int'(cfg.qlen_thresh[k]));
      w = 2 * w + int'(level <= 2);
      return w;
    endfunction

    // Class of a weight: column level and number of queue-code bits set
    function int weight_class(int w);
      int column_ones;
      int level;
      column_ones = (w & 1) + ((w >> (num_thresh / 2 + 1)) & 1) + ((w >> (num_thresh + 2)) & 1);
      level = 3 - column_ones;
      return level * (num_thresh + 1) + $countones(w) - column_ones;
    endfunction

    function bit rr(int j);
      return masks[weight_class(weight[j])][j];
    endfunction

    function string rr_text(int j);
      if (open_bits[weight_class(weight[j])][j])
        return "open";
      return rr(j) ? "1" : "0";
    endfunction

    function bit leaf_valid(int j, bit hold);
      return eligible[j] && !(grant == j && last_unit[j]) && !hold;
    endfunction

    // Grants that may be registered at the next edge, from the values after
    // the latest one: one, unless the round-robin bits of the tied VOQs are open.
    function void possible_grants(bit hold, ref int winners[$]);
      int top;
      int c;
      bit lower_may_be_clear;
      bit all_may_be_clear;
      int tied[$];
      winners.delete();
      top = -1;
      for (int j = 0; j < VOQS; j++)
        if (leaf_valid(j, hold) && weight[j] > top)
          top = weight[j];
      if (top < 0) begin
        winners.push_back(-1);
        return;
      end
      for (int j = 0; j < VOQS; j++)
        if (leaf_valid(j, hold) && weight[j] == top)
          tied.push_back(j);
      c = weight_class(top);
      lower_may_be_clear = 1;
      foreach (tied[i]) begin
        if (lower_may_be_clear && (masks[c][tied[i]] || open_bits[c][tied[i]]))
          winners.push_back(tied[i]);
        lower_may_be_clear = lower_may_be_clear && (!masks[c][tied[i]] || open_bits[c][tied[i]]);
      end
      all_may_be_clear = lower_may_be_clear;
      if (all_may_be_clear && (winners.size() == 0 || winners[0] != tied[0]))
        winners.push_front(tied[0]);
    endfunction

    // A VOQ that stays valid at the largest weight is granted within TIE_GRANTS
    // grants at that weight. Grants at other classes leave its mask alone.
    function void count_ties(int winner, bit hold);
      int winner_class;
      int c;
      if (winner < 0)
        return;
      winner_class = weight_class(weight[winner]);
      for (int j = 0; j < VOQS; j++) begin
        c = weight_class(weight[j]);
        if (j == winner || !leaf_valid(j, hold) || c != tie_class[j]) begin
          tie_wait[j] = 0;
          tie_class[j] = c;
        end
        if (j == winner || !leaf_valid(j, hold) || c != winner_class)
          continue;
        if (weight[j] != weight[winner]) begin
          tie_wait[j] = 0;
          continue;
        end
        tie_wait[j]++;
        if (tie_wait[j] >= TIE_GRANTS && fault.len() == 0)
          fault = $sformatf("VOQ %0d valid and tied at weight %0d for %0d grants at that weight without a grant", j,
                            weight[j], tie_wait[j]);
      end
    endfunction

    // winner is one of possible_grants()
    function void step(bit accept, cell_t item, bit [VOQS-1:0] credit, bit [2*VOQS-1:0] column, config_t cfg, bit hold,
                       int winner);
      int new_grant;
      int expired;
      bit ret;

      new_grant = winner;
      count_ties(new_grant, hold);
      valid_history[2] = valid_history[1];
      valid_history[1] = valid_history[0];
      for (int j = 0; j < VOQS; j++)
        valid_history[0][j] = leaf_valid(j, hold);

      // counts
      stray = 0;
      for (int j = 0; j < VOQS; j++) begin
        ret = credit_q[j] && used[j] != 0;
        if (credit_q[j] && used[j] == 0)
          stray = 1;
        used[j] = used[j] + int'(grant == j) - int'(ret);
        len[j] = len[j] + int'(input_valid && int'(input_cell.dest) == j) - int'(grant == j);
      end
      recent_grants.push_back(grant);
      if (grant >= 0)
        flight[grant]++;
      if (recent_grants.size() > flight_cycles) begin
        expired = recent_grants.pop_front();
        if (expired >= 0)
          flight[expired]--;
      end

      // cell order
      egress_valid = pipe_valid[1];
      egress_cell = pipe_cell[1];
      pipe_valid[1] = pipe_valid[0];
      pipe_cell[1] = pipe_cell[0];
      pipe_valid[0] = (new_grant >= 0);
      if (new_grant >= 0) begin
        if (queue[new_grant].size() == 0) begin
          fault = $sformatf("model granted empty VOQ %0d", new_grant);
          pipe_cell[0] = '0;
        end else begin
          pipe_cell[0] = queue[new_grant].pop_front();
        end
        for (int j = 0; j < VOQS; j++)
          masks[weight_class(weight[new_grant])][j] = (j > new_grant);
        open_bits[weight_class(weight[new_grant])] = '0;
      end
      if (input_valid)
        queue[input_cell.dest].push_back(input_cell);
      grant = new_grant;

      // weight, eligible and last-unit flags
      for (int j = 0; j < VOQS; j++) begin
        weight[j] = encode_weight(len[j], column_level(j, cfg), cfg);
        eligible[j] = len[j] != 0 && used[j] < int'(cfg.depth);
        last_unit[j] = len[j] == 1 || used[j] + 1 == int'(cfg.depth);
      end

      // input registers
      input_valid = accept;
      input_cell = item;
      credit_q = credit;
      column_q = column;
    endfunction

    function bit empty();
      if (input_valid || pipe_valid != 0 || egress_valid)
        return 0;
      for (int j = 0; j < VOQS; j++)
        if (len[j] != 0)
          return 0;
      return 1;
    endfunction

    function string voq_text(int j, config_t cfg);
      return {$sformatf("VOQ %0d: len %0d used %0d depth %0d flight %0d ", j, len[j], used[j], cfg.depth, flight[j]),
              $sformatf("weight %0d eligible %0d last_unit %0d class %0d rr %s", weight[j], eligible[j], last_unit[j],
                        weight_class(weight[j]), rr_text(j))};
    endfunction
  endclass

  // BOTH PORTS AND THE REGISTERS
  class seriema_voq_state;
    int num_thresh;
    int flight_cycles;
    config_t cfg;
    bit hold;
    int write_seq;
    voq_port_model port[2];
`ifdef SERIEMA_VOQ_D1
    // PEAKp_CELLS is held as a range, because the specification fixes the
    // occupancy of an edge only as closely as it fixes FREEp_SLOTS.
    int peak_low[2];
    int peak_high[2];
    int peak_edge;                   // latest edge folded into the peak
    int restarts[2][$];              // edges of writes not yet folded
    int log_edge[$];
    int log_low[2][$];
    int log_high[2][$];
`endif

    function new(int num_thresh, int flight_cycles);
      this.num_thresh = num_thresh;
      this.flight_cycles = flight_cycles;
      port[0] = new(num_thresh, flight_cycles);
      port[1] = new(num_thresh, flight_cycles);
      write_seq = 0;
`ifdef SERIEMA_VOQ_D1
      peak_edge = 0;
`endif
      reset();
    endfunction

    function void reset();
      cfg = reset_config(num_thresh);
      hold = 0;
      port[0].reset();
      port[1].reset();
`ifdef SERIEMA_VOQ_D1
      for (int p = 0; p < 2; p++) begin
        peak_low[p] = 0;
        peak_high[p] = 0;
        restarts[p].delete();
        log_low[p].delete();
        log_high[p].delete();
      end
      log_edge.delete();
`endif
    endfunction

    function seriema_voq_state copy();
      seriema_voq_state other = new(num_thresh, flight_cycles);
      other.cfg = cfg;
      other.hold = hold;
      other.write_seq = write_seq;
      other.port[0] = port[0].copy();
      other.port[1] = port[1].copy();
`ifdef SERIEMA_VOQ_D1
      other.peak_low = peak_low;
      other.peak_high = peak_high;
      other.peak_edge = peak_edge;
      other.log_edge = log_edge;
      for (int p = 0; p < 2; p++) begin
        other.restarts[p] = restarts[p];
        other.log_low[p] = log_low[p];
        other.log_high[p] = log_high[p];
      end
`endif
      return other;
    endfunction

    function bit same_as(seriema_voq_state other);
`ifdef SERIEMA_VOQ_D1
      if (!same_peak(other))
        return 0;
`endif
      return cfg == other.cfg && hold == other.hold && port[0].same_as(other.port[0]) && port[1].same_as(other.port[1]);
    endfunction

    function bit same_but_masks(seriema_voq_state other);
`ifdef SERIEMA_VOQ_D1
      if (!same_peak(other))
        return 0;
`endif
      return cfg == other.cfg && hold == other.hold && port[0].same_but_masks(other.port[0])
             && port[1].same_but_masks(other.port[1]);
    endfunction

`ifdef SERIEMA_VOQ_D1
    // PEAK REGISTERS
    // States that agree on the peak differ in its history only inside a write's window, where no read
    // samples, so a merge takes the union of the two histories.
    function bit same_peak(seriema_voq_state other);
      return peak_low == other.peak_low && peak_high == other.peak_high && peak_edge == other.peak_edge
             && restarts[0] == other.restarts[0] && restarts[1] == other.restarts[1];
    endfunction

    // Both logs end at peak_edge, one entry an edge
    function void widen_peak(seriema_voq_state other);
      int i;
      int k;
      i = log_edge.size() - 1;
      k = other.log_edge.size() - 1;
      while (i >= 0 && k >= 0) begin
        for (int p = 0; p < 2; p++) begin
          if (other.log_low[p][k] < log_low[p][i])
            log_low[p][i] = other.log_low[p][k];
          if (other.log_high[p][k] > log_high[p][i])
            log_high[p][i] = other.log_high[p][k];
        end
        i--;
        k--;
      end
    endfunction

    function void restart_peak(bit [11:0] addr, int at_edge);
      int index;
      if (register_kind(addr, num_thresh, index) == REG_PEAK_CELLS)
        restarts[index].push_back(at_edge);
    endfunction

    // Edge k with the occupancy range of each port. A write at k loads the range instead.
    function void fold_peak(int k, int low[2], int high[2]);
      if (k <= peak_edge)
        return;
      peak_edge = k;
      for (int p = 0; p < 2; p++) begin
        while (restarts[p].size() != 0 && restarts[p][0] < k)
          void'(restarts[p].pop_front());
        if (restarts[p].size() != 0 && restarts[p][0] == k) begin
          void'(restarts[p].pop_front());
          peak_low[p] = low[p];
          peak_high[p] = high[p];
        end else begin
          if (low[p] > peak_low[p])
            peak_low[p] = low[p];
          if (high[p] > peak_high[p])
            peak_high[p] = high[p];
        end
        log_low[p].push_back(peak_low[p]);
        log_high[p].push_back(peak_high[p]);
        if (log_low[p].size() > PEAK_LOG) begin
          void'(log_low[p].pop_front());
          void'(log_high[p].pop_front());
        end
      end
      log_edge.push_back(k);
      if (log_edge.size() > PEAK_LOG)
        void'(log_edge.pop_front());
    endfunction

    // A read sampled at edge s returns the peak after edge s - 1
    function bit peak_read_fits(int p, bit [31:0] data, int first, int last);
      if (data[31:8] != 0)
        return 0;
      foreach (log_edge[i])
        if (log_edge[i] >= first - 1 && log_edge[i] <= last - 1
            && int'(data) >= log_low[p][i] && int'(data) <= log_high[p][i])
          return 1;
      return 0;
    endfunction

    function void peak_window(int p, int first, int last, output int low, output int high);
      low = SLOTS + 1;
      high = -1;
      foreach (log_edge[i])
        if (log_edge[i] >= first - 1 && log_edge[i] <= last - 1) begin
          if (log_low[p][i] < low)
            low = log_low[p][i];
          if (log_high[p][i] > high)
            high = log_high[p][i];
        end
    endfunction
`endif

    // One state for every pair of grants still possible
    function void step(bit in_reset, bit [1:0] accept, cell_t item[2], bit [VOQS-1:0] credit[2],
                       bit [2*VOQS-1:0] column, ref seriema_voq_state result[$]);
      int winners[2][$];
      seriema_voq_state next;
      if (in_reset) begin
        reset();
        result.push_back(this);
        return;
      end
      port[0].possible_grants(hold, winners[0]);
      port[1].possible_grants(hold, winners[1]);
      foreach (winners[0][a])
        foreach (winners[1][b]) begin
          next = (a == winners[0].size() - 1 && b == winners[1].size() - 1) ? this : copy();
          next.port[0].step(accept[0], item[0], credit[0], column, cfg, hold, winners[0][a]);
          next.port[1].step(accept[1], item[1], credit[1], column, cfg, hold, winners[1][b]);
          next.hold = 0;
          result.push_back(next);
        end
    endfunction

    // The write is in force from the next edge on
    function void apply_write(bit [11:0] addr, bit [31:0] data);
      int index;
      case (register_kind(addr, num_thresh, index))
        REG_CREDIT_DEPTH: begin
          cfg.depth = data[5:0];
          hold = 1;
        end
        REG_COL_THRESH: begin
          cfg.col_thresh[0] = data[5:0];
          cfg.col_thresh[1] = data[13:8];
          cfg.col_thresh[2] = data[21:16];
        end
        REG_QLEN_THRESH:
          cfg.qlen_thresh[index] = data[7:0];
        default: ;
      endcase
    endfunction

    function bit [31:0] read_register(bit [11:0] addr);
      int index;
      case (register_kind(addr, num_thresh, index))
        REG_VERSION:
          return VERSION_VALUE;
        REG_PARAMS:
          return {18'd0, 6'(flight_cycles), 4'd0, 4'(num_thresh)};
        REG_CREDIT_DEPTH:
          return {26'd0, cfg.depth};
        REG_COL_THRESH:
          return {10'd0, cfg.col_thresh[2], 2'd0, cfg.col_thresh[1], 2'd0, cfg.col_thresh[0]};
        REG_QLEN_THRESH:
          return {24'd0, cfg.qlen_thresh[index]};
        default:
          return 32'd0;
      endcase
    endfunction
  endclass

  // PREDICTION AND CHECKS AT THE PORTS
  //
  // The edge at which a register write takes effect is known only to lie in
  // its data phase, so the model keeps one state per edge still possible and
  // drops those that the egress stream or a later read contradicts.
  class seriema_voq_model;
    int num_thresh;
    int flight_cycles;
    seriema_voq_state hyps[$];
    int max_hyps;

    // history by edge
    int edge_index;
    realtime edge_time[$];
    bit pin[$];
    int epoch_start[$];
    int total_accept[2][$];
    int total_sent[2][$];
    int total_stray[2][$];
    bit reset_seen;
    int first_reset_edge;
    int ready_low_run[2];

    // writes whose edge is still open, oldest first
    int write_seq;
    int open_seq[$];
    bit [11:0] open_addr[$];
    bit [31:0] open_data[$];
    realtime open_from[$];
    realtime open_until[$];
    bit open_must[$];

    // reads waiting for their window to pass
    bit [11:0] read_addr[$];
    bit [31:0] read_data[$];
    realtime read_from[$];
    realtime read_until[$];
    int reads_checked;

    function new(int num_thresh, int flight_cycles);
      seriema_voq_state first;
      this.num_thresh = num_thresh;
      this.flight_cycles = flight_cycles;
      first = new(num_thresh, flight_cycles);
      hyps.push_back(first);
      max_hyps = 1;
      // entry 0 stands for the time before the first edge, so that history index and edge number agree
      edge_index = 0;
      edge_time.push_back(0.0);
      pin.push_back(1'b1);
      epoch_start.push_back(0);
      for (int p = 0; p < 2; p++) begin
        total_accept[p].push_back(0);
        total_sent[p].push_back(0);
        total_stray[p].push_back(0);
      end
      reset_seen = 0;
      first_reset_edge = 0;
      ready_low_run[0] = 0;
      ready_low_run[1] = 0;
      write_seq = 0;
      reads_checked = 0;
    endfunction

    function bit pin_at(int k);
      if (k < 0)
        return 1'b1;
      return pin[k];
    endfunction

    function int total_at(int p, int which, int k);
      if (k < 0)
        return 0;
      if (k > edge_index)
        k = edge_index;
      case (which)
        0: return total_accept[p][k];
        1: return total_sent[p][k];
        default: return total_stray[p][k];
      endcase
    endfunction

    // Count of one kind at edge k, taken as zero before the reset epoch of edge ref
    function int total_in_epoch(int p, int which, int k, int ref_edge);
      if (ref_edge < 0 || k < 0)
        return 0;
      if (ref_edge > edge_index)
        ref_edge = edge_index;
      if (k < epoch_start[ref_edge])
        return 0;
      return total_at(p, which, k);
    endfunction

    function int free_lower(int p, int k);
      if (k < 0)
        return SLOTS;
      return SLOTS - total_at(p, 0, k) + total_in_epoch(p, 1, k - 5, k);
    endfunction

    function int free_upper(int p, int k);
      int value;
      if (k < 0)
        return SLOTS;
      value = SLOTS - total_at(p, 0, k) + total_at(p, 1, k + 2);
      return (value > SLOTS) ? SLOTS : value;
    endfunction

`ifdef SERIEMA_VOQ_D1
    // Occupancy at edge k, 128 less what a read of FREEp_SLOTS sampled at k may return
    function void occupancy_range(int p, int k, output int low, output int high);
      int free_low;
      int free_high;
      // Each bound has a loop of its own, because sign-off's simulator loses the first of two such updates in
      // one loop body.
      free_low = SLOTS;
      for (int j = k - 1 - COUNTER_LAG; j <= k - 1; j++)
        if (free_lower(p, j) < free_low)
          free_low = free_lower(p, j);
      free_high = 0;
      for (int j = k - 1 - COUNTER_LAG; j <= k - 1; j++)
        if (free_upper(p, j) > free_high)
          free_high = free_upper(p, j);
      low = SLOTS - free_high;
      high = SLOTS - free_low;
      if (low < 0)
        low = 0;
      if (high > SLOTS)
        high = SLOTS;
    endfunction
`endif

    function bit in_reset_at(int k);
      return !pin_at(k - 3) && reset_seen && k >= first_reset_edge + 3;
    endfunction

    // WRITES AND READS FROM THE BUS
    function void write_begin(bit [11:0] addr, bit [31:0] data, realtime from);
      write_seq++;
      open_seq.push_back(write_seq);
      open_addr.push_back(addr);
      open_data.push_back(data);
      open_from.push_back(from);
      open_until.push_back(1.0e12);
      open_must.push_back(0);
    endfunction

    function int open_index(int seq);
      foreach (open_seq[i])
        if (open_seq[i] == seq)
          return i;
      return -1;
    endfunction

    // OKAY: the write took effect before the end of the data phase. ERROR: it changed nothing.
    function string write_end(int seq, realtime till, bit okay);
      int i = open_index(seq);
      if (i < 0)
        return "";
      if (okay) begin
        open_until[i] = till;
        open_must[i] = 1;
        return "";
      end
      return close_write(i, 0);
    endfunction

    // The access was cut off by a bus reset: the write may or may not take effect before that time.
    function void write_abort(int seq, realtime till);
      int i = open_index(seq);
      if (i < 0)
        return;
      open_until[i] = till;
      open_must[i] = 0;
    endfunction

    // Close a write: 2 it took effect, 1 it may have, 0 it did not.
    // A state left without it goes on as if the write had been a no-op.
    function string close_write(int i, int outcome);
      seriema_voq_state kept[$];
      int seq;
      string msg;
      seq = open_seq[i];
      msg = "";
      foreach (hyps[h]) begin
        if (hyps[h].write_seq >= seq) begin
          if (outcome != 0)
            kept.push_back(hyps[h]);
        end else if (outcome != 2) begin
          hyps[h].write_seq = seq;
          kept.push_back(hyps[h]);
        end
      end
      if (kept.size() == 0 && outcome == 0)
        msg = $sformatf("write of %08h to 0x%03h answered with ERROR, but every model state has taken it; ",
                        open_data[i], open_addr[i]);
      else if (kept.size() == 0)
        msg = $sformatf("no model state fits the write of %08h to 0x%03h; ", open_data[i], open_addr[i]);
      else
        hyps = kept;
      open_seq.delete(i);
      open_addr.delete(i);
      open_data.delete(i);
      open_from.delete(i);
      open_until.delete(i);
      open_must.delete(i);
      return msg;
    endfunction

    // Writes in their window fork every state that has taken the writes before them
    function string advance_writes(realtime at, bit in_reset);
      seriema_voq_state forked;
      int count;
      string msg = "";
      while (open_seq.size() != 0 && at > open_from[0] && at > open_until[0])
        msg = {msg, close_write(0, open_must[0] ? 2 : 1)};
      if (in_reset)
        return msg;
      foreach (open_seq[i]) begin
        if (at > open_from[i] && at < open_until[i]) begin
          count = hyps.size();
          for (int h = 0; h < count; h++) begin
            if (hyps[h].write_seq == open_seq[i] - 1) begin
              forked = hyps[h].copy();
              forked.apply_write(open_addr[i], open_data[i]);
`ifdef SERIEMA_VOQ_D1
              forked.restart_peak(open_addr[i], edge_index);
`endif
              forked.write_seq = open_seq[i];
              hyps.push_back(forked);
            end
          end
        end
      end
      return msg;
    endfunction

    function void read_done(bit [11:0] addr, bit [31:0] data, realtime from, realtime till);
      read_addr.push_back(addr);
      read_data.push_back(data);
      read_from.push_back(from);
      read_until.push_back(till);
    endfunction

    function bit reads_pending();
      return read_addr.size() != 0;
    endfunction

    // Edges at which a read between from and till may have sampled
    function void sample_edges(realtime from, realtime till, output int first, output int last);
      first = -1;
      last = -1;
      for (int k = edge_index; k >= 0; k--) begin
        if (edge_time[k] <= from)
          break;
        if (edge_time[k] < till) begin
          if (last < 0)
            last = k;
          first = k;
        end
      end
    endfunction

    function string check_counter(int kind, int p, bit [31:0] data, int first, int last);
      int low;
      int high;
      int value;
      int which;
      low = 1 << 30;
      high = -1;
      if (kind == REG_FREE_SLOTS) begin
        for (int k = first - 1 - COUNTER_LAG; k <= last - 1; k++) begin
          value = free_lower(p, k);
          if (value < low)
            low = value;
          value = free_upper(p, k);
          if (value > high)
            high = value;
        end
        if (data[31:8] != 0 || int'(data[7:0]) < low || int'(data[7:0]) > high)
          return $sformatf("FREE%0d_SLOTS read %0d, expected %0d to %0d", p, data, low, high);
        return "";
      end
      which = (kind == REG_ING_CELLS) ? 0 : (kind == REG_EGR_CELLS) ? 1 : 2;
      for (int k = first - 1 - COUNTER_LAG; k <= last - 1; k++) begin
        value = total_at(p, which, k);
        if (value < low)
          low = value;
      end
      for (int k = first - 1; k <= last - 1 + COUNTER_LEAD; k++) begin
        value = total_at(p, which, k);
        if (value > high)
          high = value;
      end
      if (int'(data) < low || int'(data) > high)
        return $sformatf("%s%0d read %0d, expected %0d to %0d",
                         (which == 0) ? "ING" : (which == 1) ? "EGR" : "CRD_ERRORS ", p, data, low, high);
      return "";
    endfunction

    // Register reads whose window has passed; counters wait for the lead edges
    function string check_reads();
      string msg;
      int kind;
      int index;
      int first;
      int last;
      seriema_voq_state kept[$];
      msg = "";
      while (read_addr.size() != 0) begin
        if (edge_time[edge_index] <= read_until[0])
          break;
        kind = register_kind(read_addr[0], num_thresh, index);
        sample_edges(read_from[0], read_until[0], first, last);
`ifdef SERIEMA_VOQ_D1
        if (kind == REG_PEAK_CELLS) begin
          if (first < 0) begin
            msg = {msg, $sformatf("read of 0x%03h finished with no core edge in its data phase; ", read_addr[0])};
          end else begin
            kept.delete();
            foreach (hyps[i])
              if (hyps[i].peak_read_fits(index, read_data[0], first, last))
                kept.push_back(hyps[i]);
            if (kept.size() == 0)
              msg = {msg, peak_mismatch(index, read_data[0], first, last)};
            else
              hyps = kept;
          end
        end else
`endif
        if (kind >= REG_ING_CELLS) begin
          if (last + COUNTER_LEAD + 1 > edge_index)
            break;
          if (first < 0)
            msg = {msg, $sformatf("read of 0x%03h finished with no core edge in its data phase; ", read_addr[0])};
          else
            msg = {msg, check_counter(kind, index, read_data[0], first, last)};
        end else begin
          kept.delete();
          foreach (hyps[i])
            if (hyps[i].read_register(read_addr[0]) == read_data[0])
              kept.push_back(hyps[i]);
          if (kept.size() == 0)
            msg = {msg, $sformatf("read of 0x%03h gave %08h, expected %08h; ", read_addr[0], read_data[0],
                                  hyps[0].read_register(read_addr[0]))};
          else
            hyps = kept;
        end
        reads_checked++;
        void'(read_addr.pop_front());
        void'(read_data.pop_front());
        void'(read_from.pop_front());
        void'(read_until.pop_front());
      end
      return msg;
    endfunction

    // ONE CORE EDGE
    // Inputs as sampled at the edge, outputs as seen after it.
    function string step_edge(realtime at, bit pin_now, bit [1:0] accept, cell_t item[2], bit [VOQS-1:0] credit[2],
                              bit [2*VOQS-1:0] column, bit [1:0] egress_valid, cell_t egress[2], bit [1:0] ready,
                              bit [1:0] unknown);
      string msg;
      bit in_reset;
      bit judged;
      bit forced_low;
      bit match;
      int e;
      int held;
      seriema_voq_state kept[$];
      seriema_voq_state stepped[$];

      msg = "";
      edge_index++;
      e = edge_index;
      edge_time.push_back(at);
      pin.push_back(pin_now);
      if (!pin_now && !reset_seen) begin
        reset_seen = 1;
        first_reset_edge = e;
      end
      in_reset = in_reset_at(e);
      if (in_reset)
        epoch_start.push_back(e);
      else
        epoch_start.push_back(epoch_start[e-1]);
      judged = reset_seen && e >= first_reset_edge + 3;

      stepped.delete();
      foreach (hyps[i])
        hyps[i].step(in_reset, accept, item, credit, column, stepped);
      hyps = stepped;
`ifdef SERIEMA_VOQ_D1
      fold_peaks(e, in_reset);
`endif

      msg = {msg, check_reads()};

      msg = {msg, advance_writes(at, in_reset)};

      // egress against every state still possible
      if (judged) begin
        kept.delete();
        foreach (hyps[i]) begin
          match = 1;
          for (int p = 0; p < 2; p++) begin
            if (hyps[i].port[p].egress_valid != egress_valid[p])
              match = 0;
            else if (egress_valid[p] && hyps[i].port[p].egress_cell != egress[p])
              match = 0;
          end
          if (match)
            kept.push_back(hyps[i]);
        end
        if (kept.size() == 0)
          msg = {msg, egress_mismatch(e, egress_valid, egress)};
        else
          hyps = kept;
        for (int p = 0; p < 2; p++) begin
          if (unknown[p])
            msg = {msg, $sformatf("port %0d: egr_valid or ing_ready unknown; ", p)};
          if (hyps[0].port[p].fault.len() != 0)
            msg = {msg, hyps[0].port[p].fault, "; "};
        end
      end
      merge();
      if (hyps.size() > max_hyps)
        max_hyps = hyps.size();
      if (hyps.size() > 400)
        msg = {msg, "model holds too many states; "};

      // history
      for (int p = 0; p < 2; p++) begin
        if (in_reset) begin
          total_accept[p].push_back(0);
          total_sent[p].push_back(0);
          total_stray[p].push_back(0);
        end else begin
          total_accept[p].push_back(total_accept[p][e-1] + int'(accept[p]));
          total_sent[p].push_back(total_sent[p][e-1] + int'(judged && egress_valid[p]));
          total_stray[p].push_back(total_stray[p][e-1] + int'(hyps[0].port[p].stray));
        end
      end

      // ingp_ready
      if (reset_seen && e >= first_reset_edge + 1) begin
        for (int p = 0; p < 2; p++) begin
          forced_low = !pin_at(e - 1) || !pin_at(e - 2) || !pin_at(e - 3);
          if (forced_low && ready[p])
            msg = {msg, $sformatf("port %0d: ing_ready high after edge %0d while the core reset is active; ", p, e)};
          if (pin_at(e - 3) && !pin_at(e - 4) && !ready[p])
            msg = {msg, $sformatf("port %0d: ing_ready low in the cycle after the core leaves reset; ", p)};
          // grants show at the egress two edges late, so the accept of edge e - 2 is judged here
          if (e >= 2 && epoch_start[e] <= e - 3 && total_accept[p][e-2] != total_accept[p][e-3]) begin
            held = total_accept[p][e-2] - total_sent[p][e-1];
            if (held > SLOTS)
              msg = {msg, $sformatf("port %0d: cell accepted at edge %0d with %0d cells held; ", p, e - 2, held - 1)};
          end
          if (ready[p] || forced_low)
            ready_low_run[p] = 0;
          else
            ready_low_run[p]++;
          if (ready_low_run[p] >= 5 && e >= 4 && epoch_start[e] <= e - 9 && free_lower(p, e - 4) >= 1)
            msg = {msg, $sformatf("port %0d: ing_ready low for 5 cycles with %0d slots free; ", p, free_lower(p, e - 4))};
        end
      end
      return msg;
    endfunction

`ifdef SERIEMA_VOQ_D1
    function void fold_peaks(int e, bit in_reset);
      int k;
      int low[2];
      int high[2];
      if (in_reset) begin
        foreach (hyps[i])
          hyps[i].peak_edge = e;
        return;
      end
      k = e - PEAK_DELAY;
      if (k < 1)
        return;
      for (int p = 0; p < 2; p++)
        occupancy_range(p, k, low[p], high[p]);
      foreach (hyps[i])
        hyps[i].fold_peak(k, low, high);
    endfunction

    function string peak_mismatch(int p, bit [31:0] data, int first, int last);
      int low;
      int high;
      int state_low;
      int state_high;
      low = SLOTS + 1;
      high = -1;
      foreach (hyps[i]) begin
        hyps[i].peak_window(p, first, last, state_low, state_high);
        if (state_low < low)
          low = state_low;
        if (state_high > high)
          high = state_high;
      end
      return $sformatf("PEAK%0d_CELLS read %0d, expected %0d to %0d over core edges %0d to %0d; ", p, data, low, high,
                       first, last);
    endfunction
`endif

    // States that differ only in round-robin masks become one, with the
    // differing bits open, so that they do not multiply across write windows.
    // States that have taken different writes stay apart, because a write
    // answered with ERROR must leave one that has not taken it, even where a
    // core reset has made the two alike.
    function void merge();
      seriema_voq_state kept[$];
      bit found;
      foreach (hyps[i]) begin
        found = 0;
        foreach (kept[k]) begin
          if (!found && kept[k].write_seq == hyps[i].write_seq && kept[k].same_but_masks(hyps[i])) begin
            found = 1;
            kept[k].port[0].widen(hyps[i].port[0]);
            kept[k].port[1].widen(hyps[i].port[1]);
`ifdef SERIEMA_VOQ_D1
            kept[k].widen_peak(hyps[i]);
`endif
          end
        end
        if (!found)
          kept.push_back(hyps[i]);
      end
      hyps = kept;
    endfunction

    function string egress_mismatch(int e, bit [1:0] egress_valid, cell_t egress[2]);
      string msg;
      voq_port_model port;
      msg = $sformatf("egress after edge %0d differs from the model (%0d states): ", e, hyps.size());
      for (int p = 0; p < 2; p++) begin
        port = hyps[0].port[p];
        if (port.egress_valid != egress_valid[p] || (egress_valid[p] && port.egress_cell != egress[p])) begin
          msg = {msg, $sformatf("port %0d seen valid %0d", p, egress_valid[p])};
          if (egress_valid[p])
            msg = {msg, " (", cell_text(egress[p]), ")"};
          msg = {msg, $sformatf(", expected valid %0d", port.egress_valid)};
          if (port.egress_valid)
            msg = {msg, " (", cell_text(port.egress_cell), ")"};
          if (egress_valid[p]) begin
            msg = {msg, port.valid_history[2][egress[p].dest] ? "; the seen VOQ was eligible at its grant"
                                                                : "; the seen VOQ was NOT eligible at its grant"};
            msg = {msg, "; now ", port.voq_text(int'(egress[p].dest), hyps[0].cfg)};
          end
          msg = {msg, "; "};
        end
      end
      return msg;
    endfunction

    // QUERIES FOR THE BENCH
    function bit empty();
      foreach (hyps[i])
        if (!hyps[i].port[0].empty() || !hyps[i].port[1].empty())
          return 0;
      return 1;
    endfunction

    // A cell just accepted for VOQ j finds it empty and holding a credit
    function bit idle_voq(int p, int j);
      voq_port_model port = hyps[0].port[p];
      return port.len[j] == 0 && port.used[j] + int'(port.grant == j) < int'(hyps[0].cfg.depth);
    endfunction

    function int queued(int p);
      int sum = 0;
      for (int j = 0; j < VOQS; j++)
        sum += hyps[0].port[p].len[j];
      return sum;
    endfunction

    function int depth();
      return int'(hyps[0].cfg.depth);
    endfunction

    function int max_depth();
      int value = 0;
      foreach (hyps[i])
        if (int'(hyps[i].cfg.depth) > value)
          value = int'(hyps[i].cfg.depth);
      return value;
    endfunction

    function int used(int p, int j);
      return hyps[0].port[p].used[j];
    endfunction

    function int length(int p, int j);
      return hyps[0].port[p].len[j];
    endfunction

    function int total(int p, int which);
      return total_at(p, which, edge_index);
    endfunction

`ifdef SERIEMA_VOQ_D1
    // Range of PEAKp_CELLS over every state, after the latest edge folded
    function void peak_range(int p, output int low, output int high);
      low = SLOTS + 1;
      high = -1;
      foreach (hyps[i]) begin
        if (hyps[i].peak_low[p] < low)
          low = hyps[i].peak_low[p];
        if (hyps[i].peak_high[p] > high)
          high = hyps[i].peak_high[p];
      end
    endfunction
`endif
  endclass

endpackage
