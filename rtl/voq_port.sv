// One port: ingress, cell buffer, VOQ table, arbiter, dequeue and egress.
module voq_port #(
  parameter int NUM_THRESH    = 4,
  parameter int FLIGHT_CYCLES = 16
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    rst_warn,
  input  logic                    scan_en,
  input  logic                    ing_valid,
  input  logic [511:0]            ing_data,
  input  logic [5:0]              ing_dest,
  input  logic [5:0]              ing_len,
  input  logic                    ing_last,
  output logic                    ing_ready,
  output logic                    egr_valid,
  output logic [511:0]            egr_data,
  output logic [5:0]              egr_dest,
  output logic [5:0]              egr_len,
  output logic                    egr_last,
  input  logic [63:0]             crd_return,
  input  logic [127:0]            col_level,
  input  logic [5:0]              cfg_credit_depth,
  input  logic [17:0]             cfg_col_thresh,
  input  logic [8*NUM_THRESH-1:0] cfg_qlen_thresh,
  input  logic                    cfg_depth_write,
  output logic                    stat_ing_accept,
  output logic                    stat_egr_send,
  output logic                    stat_crd_error,
  output logic [7:0]              stat_free_slots
);

  localparam int WEIGHT_W = NUM_THRESH + 3;

  logic                      accept;
  logic [6:0]                slot_ptr;
  logic                      cell_valid;
  logic [511:0]              cell_data;
  logic [5:0]                cell_dest;
  logic [5:0]                cell_len;
  logic                      cell_last;
  logic [6:0]                cell_ptr;
  logic [13:0]               cell_word;
  logic                      desc_wen;
  logic [6:0]                desc_waddr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]               desc_rdata;    // descriptor in bits [13:0]
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0]               desc_word;
  logic [63:0][13:0]         head_word;
  logic [63:0][WEIGHT_W-1:0] weight;
  logic [63:0]               eligible;
  logic [63:0]               last_unit;
  logic [63:0]               grant;
  logic                      grant_valid;
  logic                      back_to_back;
  logic [6:0]                rd_addr;
  logic                      rd_valid;
  logic [6:0]                rd_ptr;
  logic [5:0]                rd_dest;
  logic [5:0]                rd_len;
  logic                      rd_last;
  logic [511:0]              buf_rdata;
  logic [5:0]                log_waddr;
  logic [5:0]                log_raddr;
  logic [63:0]               log_rdata;
  logic [63:0]               expire;

  // INGRESS
  voq_ingress u_ingress (
    .clk       (clk),
    .rst       (rst),
    .ing_valid (ing_valid),
    .ing_data  (ing_data),
    .ing_dest  (ing_dest),
    .ing_len   (ing_len),
    .ing_last  (ing_last),
    .ing_ready (ing_ready),
    .slot_ptr  (slot_ptr),
    .accept    (accept),
    .cell_valid(cell_valid),
    .cell_data (cell_data),
    .cell_dest (cell_dest),
    .cell_len  (cell_len),
    .cell_last (cell_last),
    .cell_ptr  (cell_ptr)
  );

  assign cell_word = {cell_last, cell_len, cell_ptr};

  // FREE LIST
  // A slot is released when its cell moves to the egress register.
  voq_free_list u_free_list (
    .clk          (clk),
    .rst          (rst),
    .rst_warn     (rst_warn),
    .accept       (accept),
    .release_valid(rd_valid),
    .release_ptr  (rd_ptr),
    .slot_ptr     (slot_ptr),
    .ing_ready    (ing_ready),
    .free_slots   (stat_free_slots)
  );

  // CELL BUFFER
  sram_1r1w_128x64 u_buf0 (
    .clk  (clk),
    .ren  (grant_valid),
    .raddr(rd_addr),
    .rdata(buf_rdata[63:0]),
    .wen  (cell_valid),
    .waddr(cell_ptr),
    .wdata(cell_data[63:0])
  );

  sram_1r1w_128x64 u_buf1 (
    .clk  (clk),
    .ren  (grant_valid),
    .raddr(rd_addr),
    .rdata(buf_rdata[127:64]),
    .wen  (cell_valid),
    .waddr(cell_ptr),
    .wdata(cell_data[127:64])
  );

  sram_1r1w_128x64 u_buf2 (
    .clk  (clk),
    .ren  (grant_valid),
    .raddr(rd_addr),
    .rdata(buf_rdata[191:128]),
    .wen  (cell_valid),
    .waddr(cell_ptr),
    .wdata(cell_data[191:128])
  );

  sram_1r1w_128x64 u_buf3 (
    .clk  (clk),
    .ren  (grant_valid),
    .raddr(rd_addr),
    .rdata(buf_rdata[255:192]),
    .wen  (cell_valid),
    .waddr(cell_ptr),
    .wdata(cell_data[255:192])
  );

  sram_1r1w_128x64 u_buf4 (
    .clk  (clk),
    .ren  (grant_valid),
    .raddr(rd_addr),
    .rdata(buf_rdata[319:256]),
    .wen  (cell_valid),
    .waddr(cell_ptr),
    .wdata(cell_data[319:256])
  );

  sram_1r1w_128x64 u_buf5 (
    .clk  (clk),
    .ren  (grant_valid),
    .raddr(rd_addr),
    .rdata(buf_rdata[383:320]),
    .wen  (cell_valid),
    .waddr(cell_ptr),
    .wdata(cell_data[383:320])
  );

  sram_1r1w_128x64 u_buf6 (
    .clk  (clk),
    .ren  (grant_valid),
    .raddr(rd_addr),
    .rdata(buf_rdata[447:384]),
    .wen  (cell_valid),
    .waddr(cell_ptr),
    .wdata(cell_data[447:384])
  );

  sram_1r1w_128x64 u_buf7 (
    .clk  (clk),
    .ren  (grant_valid),
    .raddr(rd_addr),
    .rdata(buf_rdata[511:448]),
    .wen  (cell_valid),
    .waddr(cell_ptr),
    .wdata(cell_data[511:448])
  );

  // DESCRIPTORS
  sram_1r1w_128x64 u_desc (
    .clk  (clk),
    .ren  (grant_valid),
    .raddr(rd_addr),
    .rdata(desc_rdata),
    .wen  (desc_wen),
    .waddr(desc_waddr),
    .wdata({50'd0, cell_word})
  );

  // VOQ TABLE
  voq_table #(
    .NUM_THRESH(NUM_THRESH)
  ) u_table (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cell_valid      (cell_valid),
    .cell_dest       (cell_dest),
    .cell_word       (cell_word),
    .grant           (grant),
    .expire          (expire),
    .rd_valid        (rd_valid),
    .rd_dest         (rd_dest),
    .desc_word       (desc_word),
    .crd_return      (crd_return),
    .col_level       (col_level),
    .cfg_credit_depth(cfg_credit_depth),
    .cfg_col_thresh  (cfg_col_thresh),
    .cfg_qlen_thresh (cfg_qlen_thresh),
    .desc_wen        (desc_wen),
    .desc_waddr      (desc_waddr),
    .head_word       (head_word),
    .weight          (weight),
    .eligible        (eligible),
    .last_unit       (last_unit),
    .stat_crd_error  (stat_crd_error)
  );

  // ARBITER
  voq_arbiter #(
    .WEIGHT_W(WEIGHT_W)
  ) u_arbiter (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .eligible    (eligible),
    .last_unit   (last_unit),
    .weight      (weight),
    .hold        (cfg_depth_write),
    .grant       (grant),
    .grant_valid (grant_valid),
    .back_to_back(back_to_back)
  );

  // DEQUEUE
  voq_dequeue u_dequeue (
    .clk         (clk),
    .rst         (rst),
    .grant       (grant),
    .grant_valid (grant_valid),
    .back_to_back(back_to_back),
    .head_word   (head_word),
    .desc_rdata  (desc_rdata[13:0]),
    .desc_wen    (desc_wen),
    .desc_waddr  (desc_waddr),
    .desc_wdata  (cell_word),
    .rd_addr     (rd_addr),
    .desc_word   (desc_word),
    .rd_valid    (rd_valid),
    .rd_ptr      (rd_ptr),
    .rd_dest     (rd_dest),
    .rd_len      (rd_len),
    .rd_last     (rd_last)
  );

  // GRANT LOG
  voq_grant_log #(
    .FLIGHT_CYCLES(FLIGHT_CYCLES)
  ) u_grant_log (
    .clk      (clk),
    .rst      (rst),
    .log_rdata(log_rdata),
    .log_waddr(log_waddr),
    .log_raddr(log_raddr),
    .expire   (expire)
  );

  sram_1r1w_64x64 u_glog (
    .clk  (clk),
    .ren  (1'b1),
    .raddr(log_raddr),
    .rdata(log_rdata),
    .wen  (1'b1),
    .waddr(log_waddr),
    .wdata(grant)
  );

  // EGRESS
  voq_egress u_egress (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .rd_valid (rd_valid),
    .rd_dest  (rd_dest),
    .rd_len   (rd_len),
    .rd_last  (rd_last),
    .buf_rdata(buf_rdata),
    .egr_valid(egr_valid),
    .egr_data (egr_data),
    .egr_dest (egr_dest),
    .egr_len  (egr_len),
    .egr_last (egr_last)
  );

  // STATISTICS
  assign stat_ing_accept = cell_valid;
  assign stat_egr_send   = egr_valid;

endmodule
