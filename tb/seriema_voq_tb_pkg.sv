`timescale 1ns/1ps

package seriema_voq_tb_pkg;

  import seriema_voq_model_pkg::*;

  // xorshift64*, so that every simulator draws the same stimulus for a seed
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'd1;
      repeat (4)
        void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(int n);
      if (n <= 1)
        return 0;
      return int'(next() % 32'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // LINK LAYER OF ONE PORT
  // A cell stays offered until it is accepted.
  class ingress_source;
    int port;
    random_source rng;
    int serial;
    int rate;                        // percent of idle cycles that offer a new random cell
    bit [VOQS-1:0] dest_set;
    cell_t script_cell[$];
    int script_gap[$];               // idle cycles before the cell
    bit offering;
    cell_t current;

    function new(int port, random_source rng);
      this.port = port;
      this.rng = rng;
      serial = 0;
      rate = 0;
      dest_set = '1;
      offering = 0;
      current = '0;
    endfunction

    function cell_t make_cell(int dest);
      cell_t item;
      for (int k = 0; k < 16; k++)
        item.data[32*k +: 32] = rng.next();
      serial++;
      item.data[31:0] = 32'(serial);
      item.data[32] = 1'(port);
      item.dest = 6'(dest);
      item.len = 6'(rng.below(64));
      item.last = rng.chance(30);
      return item;
    endfunction

    function int random_dest();
      int count;
      int pick;
      count = $countones(dest_set);
      if (count == 0)
        return 0;
      pick = rng.below(count);
      for (int j = 0; j < VOQS; j++) begin
        if (dest_set[j]) begin
          if (pick == 0)
            return j;
          pick--;
        end
      end
      return 0;
    endfunction

    function void add(int dest, int gap);
      script_cell.push_back(make_cell(dest));
      script_gap.push_back(gap);
    endfunction

    function void add_cell(cell_t item, int gap);
      script_cell.push_back(item);
      script_gap.push_back(gap);
    endfunction

    function void stop();
      rate = 0;
      script_cell.delete();
      script_gap.delete();
    endfunction

    function bit busy();
      return offering || script_cell.size() != 0;
    endfunction

    // Called once a cycle with whether the offered cell went in at this edge
    function void advance(bit accepted);
      if (accepted)
        offering = 0;
      if (offering)
        return;
      if (script_cell.size() != 0) begin
        if (script_gap[0] > 0) begin
          script_gap[0]--;
        end else begin
          current = script_cell.pop_front();
          void'(script_gap.pop_front());
          offering = 1;
        end
      end else if (rate > 0 && rng.chance(rate)) begin
        current = make_cell(random_dest());
        offering = 1;
      end
    endfunction
  endclass

  // CROSSPOINTS OF ONE PORT
  // A cell reaches its crosspoint within F cycles of its grant, leaves it when
  // the column takes it (one cell a cycle, never while the column is held), and
  // its credit is sampled on crdp_return within F cycles of that release. A
  // flush frees every cell held or still arriving, but their credits still come
  // back on that timing.
  typedef struct {
    int arrive;                      // edge at which it is in the crosspoint
    int depart;                      // earliest edge at which the column takes it
    int lag;                         // release to credit sample
    bit flushed;
  } crosspoint_cell_t;

  typedef struct {
    int at;                          // edge at which the port samples it
    int freed;                       // edge at which its cell left the crosspoint
    bit old;                         // from a cell before the latest core reset
  } credit_t;

  class crossbar_port;
    random_source rng;
    int flight;
    int delay_min;
    int delay_max;
    bit [VOQS-1:0] held;             // columns whose crosspoints are not drained
    bit [VOQS-1:0] stray;            // returns to send at the next edge with no cell behind them
    bit slow_flush;                  // flushed cells arrive and return as late as the timing allows
    bit flushing;
    crosspoint_cell_t cells[VOQS][$];
    credit_t credits[VOQS][$];
    int last_depart[VOQS];
    int last_credit[VOQS];
    int received[VOQS];              // since the latest core reset
    int returned[VOQS];
    int recent_returns[VOQS][$];     // edges at which the port sampled the latest returns
    int old_late;                    // old credits sampled after the core left reset
    int flush_returns;               // credits sampled since the latest flush began
    int flush_last;
    string fault;

    function new(random_source rng, int flight);
      this.rng = rng;
      this.flight = flight;
      delay_min = 4;
      delay_max = 12;
      held = '0;
      stray = '0;
      slow_flush = 0;
      flushing = 0;
      old_late = 0;
      flush_returns = 0;
      flush_last = 0;
      fault = "";
      for (int j = 0; j < VOQS; j++) begin
        last_depart[j] = -1;
        last_credit[j] = -1;
        received[j] = 0;
        returned[j] = 0;
      end
    endfunction

    // The core reset is sampled at edge now: everything held or on its way is freed
    function void flush_start(int now);
      flushing = 1;
      flush_returns = 0;
      flush_last = now;
      for (int j = 0; j < VOQS; j++)
        foreach (cells[j][i]) begin
          cells[j][i].flushed = 1;
          if (slow_flush && cells[j][i].arrive > now)
            cells[j][i].lag = flight;
        end
    endfunction

    // The core reset has ended: counts restart, and credits still on the way belong to the old traffic
    function void flush_end();
      flushing = 0;
      for (int j = 0; j < VOQS; j++) begin
        received[j] = 0;
        returned[j] = 0;
        recent_returns[j].delete();
        foreach (credits[j][i])
          credits[j][i].old = 1;
      end
    endfunction

    function int total_outstanding();
      int sum = 0;
      for (int j = 0; j < VOQS; j++)
        sum += cells[j].size() + credits[j].size();
      return sum;
    endfunction

    // A cell taken at edge now, granted at now - 3. Returns the credits that
    // the port had in use for the column when it made that grant, this one
    // included: returns count from the edge after they were sampled.
    function int receive(int column, int now);
      crosspoint_cell_t item;
      int delay;
      int late;
      delay = rng.range(delay_min, delay_max);
      item.arrive = now + rng.range(0, ((delay - 1 < flight - 3) ? delay - 1 : flight - 3));
      item.lag = rng.range(1, (delay - (item.arrive - now) < flight) ? delay - (item.arrive - now) : flight);
      item.depart = now + delay - item.lag;
      item.flushed = flushing;
      if (flushing && slow_flush) begin
        item.arrive = now + flight - 3;
        item.lag = flight;
      end
      cells[column].push_back(item);
      received[column]++;
      late = 0;
      foreach (recent_returns[column][i])
        if (recent_returns[column][i] > now - 5)
          late++;
      return received[column] - (returned[column] - late);
    endfunction

    // Credits are alike, so when a new one would come back later than F after
    // its release, those still on their way are moved forward to make room.
    function void add_credit(int j, int now, int lag, bit old);
      credit_t item;
      item.at = now + lag;
      if (item.at <= last_credit[j])
        item.at = last_credit[j] + 1;
      if (item.at > now + flight) begin
        foreach (credits[j][i])
          if (credits[j][i].at > now + 1 + i)
            credits[j][i].at = now + 1 + i;
        item.at = now + 1 + credits[j].size();
      end
      if (item.at > now + flight && fault.len() == 0)
        fault = $sformatf("crossbar: column %0d cannot return a credit within F cycles of its release", j);
      item.freed = now;
      item.old = old;
      credits[j].push_back(item);
      last_credit[j] = item.at;
    endfunction

    // The flush frees the cells of a column that have arrived all at once;
    // otherwise the column takes one cell a cycle.
    function void release_cells(int j, int now);
      int batch;
      int first_lag;
      int limit;
      bit old;
      batch = 0;
      while (batch < cells[j].size() && cells[j][batch].flushed && cells[j][batch].arrive <= now)
        batch++;
      if (batch == 0 && cells[j].size() != 0 && !held[j] && last_depart[j] < now
          && cells[j][0].arrive <= now && cells[j][0].depart <= now)
        batch = 1;
      if (batch == 0)
        return;
      limit = (flight - batch + 1 > 1) ? flight - batch + 1 : 1;
      if (batch == 1)
        first_lag = cells[j][0].lag;
      else
        first_lag = slow_flush ? limit : rng.range(1, limit);
      for (int i = 0; i < batch; i++) begin
        old = cells[j][0].flushed && !flushing;
        void'(cells[j].pop_front());
        add_credit(j, now, (i == 0) ? first_lag : 1, old);
      end
      last_depart[j] = now;
    endfunction

    // Returns sampled at edge next. live is 0 while the core ignores returns.
    function bit [VOQS-1:0] returns(int next, bit live);
      bit [VOQS-1:0] bits;
      credit_t item;
      bits = stray;
      stray = '0;
      for (int j = 0; j < VOQS; j++) begin
        release_cells(j, next);
        if (credits[j].size() != 0 && credits[j][0].at <= next) begin
          item = credits[j].pop_front();
          bits[j] = 1'b1;
          if (flushing || item.old) begin
            flush_returns++;
            flush_last = next;
          end
          if (item.old) begin
            if (live)
              old_late++;
          end else begin
            returned[j]++;
            recent_returns[j].push_back(next);
            if (recent_returns[j].size() > 8)
              void'(recent_returns[j].pop_front());
          end
        end
      end
      return bits;
    endfunction
  endclass

endpackage
