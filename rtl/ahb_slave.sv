// AHB-Lite slave and the hclk side of the register bridge.
module ahb_slave (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_warn,
  input  logic        core_rst,      // clk_core domain, held until echoed

  // AHB-LITE
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,        // BUSY and IDLE alike carry no transfer
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // BRIDGE
  output logic        bridge_req,
  output logic        bridge_rst_seen,
  output logic [9:0]  bridge_addr,
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,    // clk_core domain
  input  logic [31:0] bridge_rdata   // clk_core domain, held while bridge_ack
);

  typedef enum logic [1:0] {
    IDLE,
    ARM,    // waiting for the bridge to be free
    WAIT,   // waiting for the acknowledge
    ERROR   // first cycle of an ERROR response
  } state_t;

  state_t state;
  state_t state_next;
  logic   core_rst_sync;
  logic   ack_sync;
  logic   transfer;
  logic   word_access;
  logic   start;          // transfer or held address phase
  logic   start_word;
  logic   held;           // address phase taken while in reset
  logic   held_once;      // held across one edge of the synchronizer's reset
  logic   held_next;
  logic   phase_word;

  // SYNCHRONIZERS
  sync_2ff u_core_rst_sync (
    .clk(clk),
    .d  (core_rst),
    .q  (core_rst_sync)
  );

  assign bridge_rst_seen = core_rst_sync;

  sync_2ff u_ack_sync (
    .clk(clk),
    .d  (bridge_ack),
    .q  (ack_sync)
  );

  // ADDRESS PHASE
  assign transfer    = hsel && hready && htrans[1];
  assign word_access = hsize == 3'b010 && haddr[1:0] == 2'b00;

  // HELD ADDRESS PHASE
  // An address phase sampled while the reset is still being released, from a master that starts as soon as
  // it sees hresetn high, cannot be refused. It is held with hreadyout low and served once the reset ends.
  // Masters drive IDLE during reset, so two edges of the synchronized reset clear a hold from any start,
  // while a real one sees at most one such edge, even when the synchronizer resolves a cycle late.
  always_comb
    if (rst && transfer)
      held_next = 1'b1;
    else if (rst_warn)
      held_next = held & ~held_once;
    else if (!rst && state == IDLE)
      held_next = 1'b0;
    else
      held_next = held;

  always_ff @(posedge clk) begin
    held <= held_next;
    if (rst && transfer)
      held_once <= 1'b0;
    else if (rst_warn)
      held_once <= 1'b1;
  end

  assign start      = transfer || held;
  assign start_word = held ? phase_word : word_access;

  // STATE
  always_comb begin
    state_next = state;
    case (state)
      IDLE:
        if (start && (!start_word || core_rst_sync))
          state_next = ERROR;
        else if (start)
          state_next = ARM;
      ARM:
        if (core_rst_sync)
          state_next = ERROR;
        else if (!ack_sync)
          state_next = WAIT;
      WAIT:
        if (core_rst_sync)
          state_next = ERROR;
        else if (ack_sync)
          state_next = IDLE;
      ERROR:
        state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk)
    if (rst) begin
      state     <= IDLE;
      hreadyout <= !held_next;
      hresp     <= 1'b0;
    end else begin
      state     <= state_next;
      hreadyout <= state_next == IDLE;
      hresp     <= state_next == ERROR || state == ERROR;
    end

  always_ff @(posedge clk)
    if (rst)
      hrdata <= '0;
    else if (state == WAIT && state_next == IDLE)
      hrdata <= bridge_rdata;

  // BRIDGE
  // The request drops one cycle ahead of the reset, so the address and data
  // stay put for as long as the core can still take the request (three
  // clk_core cycles, less than one hclk cycle).
  always_ff @(posedge clk)
    if (rst || rst_warn)
      bridge_req <= 1'b0;
    else
      bridge_req <= state_next == WAIT;

  always_ff @(posedge clk)
    if (transfer && (rst || state == IDLE)) begin
      bridge_addr  <= haddr[11:2];
      bridge_write <= hwrite;
      phase_word   <= word_access;
    end else if (rst && !held) begin
      bridge_addr  <= '0;
      bridge_write <= 1'b0;
      phase_word   <= 1'b0;
    end

  always_ff @(posedge clk)
    if (rst)
      bridge_wdata <= '0;
    else if (state == ARM)
      bridge_wdata <= hwdata;

endmodule
