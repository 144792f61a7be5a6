// Picrite-RF top level

module picrite
  import picrite_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  pclk,
  input  logic                                  rst_n,
  input  logic                                  presetn,

  input  logic                                  bundle_valid,
  input  logic [NUM_CLUSTERS*ALU_SLOT_BITS-1:0] bundle_alu,
  input  logic [NUM_CLUSTERS*MAC_SLOT_BITS-1:0] bundle_mac,
  input  logic [NUM_CLUSTERS*LSU_SLOT_BITS-1:0] bundle_lsu,
  input  logic [COEF_FIELD_BITS-1:0]            bundle_coef,
  output logic                                  seq_stall,
  output logic                                  seq_flag_valid,
  output logic [NUM_CLUSTERS-1:0]               seq_flag,

  input  logic                                  dma_req_valid,
  output logic                                  dma_req_ready,
  input  logic                                  dma_req_write,
  input  logic [DMA_ADDR_BITS-1:0]              dma_req_addr,
  input  logic [63:0]                           dma_req_wdata,
  output logic                                  dma_rsp_valid,
  input  logic                                  dma_rsp_ready,
  output logic [63:0]                           dma_rsp_rdata,
  output logic                                  dma_rsp_error,

  input  logic                                  psel,
  input  logic                                  penable,
  input  logic                                  pwrite,
  input  logic [APB_ADDR_BITS-1:0]              paddr,
  input  logic [31:0]                           pwdata,
  output logic [31:0]                           prdata,
  output logic                                  pready,
  output logic                                  pslverr,

  input  logic                                  scan_mode,
  input  logic                                  scan_en,
  input  logic [TOP_CHAINS-1:0]                 scan_in,
  output logic [TOP_CHAINS-1:0]                 scan_out
);

  logic                                  core_reset_n;
  logic                                  reset_request;
  logic                                  reset;
  logic                                  close;
  logic                                  apb_reset_n;
  logic                                  apb_reset;

  logic                                  accept;
  logic                                  head_valid;
  logic                                  full;
  logic [NUM_CLUSTERS*ALU_SLOT_BITS-1:0] head_alu;
  logic [NUM_CLUSTERS*MAC_SLOT_BITS-1:0] head_mac;
  logic [NUM_CLUSTERS*LSU_SLOT_BITS-1:0] head_lsu;
  logic [COEF_FIELD_BITS-1:0]            head_coef;
  logic [1:0]                            head_kw;
  logic [1:0]                            head_kr;

  logic                                  advance;
  logic                                  advance_next;
  logic [2:0]                            step;
  logic [2:0]                            step_next;
  logic [1:0]                            kw_next;
  logic                                  freeze;

  logic                                  slot_valid;
  logic [NUM_CLUSTERS*ALU_SLOT_BITS-1:0] slot_alu;
  logic [NUM_CLUSTERS*MAC_SLOT_BITS-1:0] slot_mac;
  logic [NUM_CLUSTERS*LSU_SLOT_BITS-1:0] slot_lsu;
  logic [COEF_FIELD_BITS-1:0]            slot_coef;
  logic                                  valid_p5;
  logic [1:0]                            kw_p6;
  logic [1:0]                            kw_p7;
  logic [1:0]                            kr_p1;
  logic [1:0]                            kr_p2;

  logic [NUM_CLUSTERS-1:0]               rw_out_valid;
  logic [NUM_CLUSTERS-1:0][1:0]          rw_out_dest;
  logic [NUM_CLUSTERS-1:0][4:0]          rw_out_reg;
  logic [NUM_CLUSTERS-1:0][31:0]         rw_out_data;
  logic [NUM_CLUSTERS-1:0]               rw_in_valid;
  logic [NUM_CLUSTERS-1:0][4:0]          rw_in_reg;
  logic [NUM_CLUSTERS-1:0][31:0]         rw_in_data;

  logic [NUM_CLUSTERS-1:0]               rr_in_valid;
  logic [NUM_CLUSTERS-1:0][5:0]          rr_in_reg;
  logic [NUM_CLUSTERS-1:0][31:0]         rr_out_data;
  logic [NUM_CLUSTERS-1:0]               rd_in_valid;
  logic [NUM_CLUSTERS-1:0][31:0]         rd_in_data;

  logic [127:0]                          coef_word;
  logic [NUM_CLUSTERS-1:0]               flag_out;

  logic [NUM_CLUSTERS-1:0]               dma_in_valid;
  logic                                  dma_in_write;
  logic [7:0]                            dma_in_row;
  logic [63:0]                           dma_in_wdata;
  logic [NUM_CLUSTERS-1:0]               dma_out_done;
  logic [NUM_CLUSTERS-1:0][63:0]         dma_out_rdata;
  logic [NUM_CLUSTERS-1:0]               dma_out_urgent;
  logic                                  response_taken;
  logic                                  dma_clear;
  logic                                  coef_start;
  logic                                  coef_write;
  logic [9:0]                            coef_addr;
  logic [63:0]                           coef_wdata;
  logic                                  coef_done;
  logic [63:0]                           coef_rdata;
  logic                                  coef_urgent;

  logic                                  core_request;
  logic                                  core_ack;
  logic                                  core_write;
  logic [2:0]                            core_select;
  logic [1:0]                            core_wdata;
  logic [31:0]                           core_rdata;

  // Resets
  picrite_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .scan_mode  (scan_mode),
    .reset_out_n(core_reset_n)
  );

  picrite_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .reset_in_n (presetn),
    .scan_mode  (scan_mode),
    .reset_out_n(apb_reset_n)
  );

  assign reset_request = ~core_reset_n;
  assign apb_reset = ~apb_reset_n;

  // Bundle path
  picrite_input_buffer u_input_buffer (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .advance     (advance),
    .stall       (seq_stall),
    .bundle_valid(bundle_valid),
    .bundle_alu  (bundle_alu),
    .bundle_mac  (bundle_mac),
    .bundle_lsu  (bundle_lsu),
    .bundle_coef (bundle_coef),
    .accept      (accept),
    .head_valid  (head_valid),
    .full        (full),
    .head_alu    (head_alu),
    .head_mac    (head_mac),
    .head_lsu    (head_lsu),
    .head_coef   (head_coef),
    .head_kw     (head_kw),
    .head_kr     (head_kr)
  );

  picrite_step_control u_step_control (
    .clk           (clk),
    .reset_request (reset_request),
    .accept        (accept),
    .head_valid    (head_valid),
    .full          (full),
    .kw_p6         (kw_p6),
    .kw_p7         (kw_p7),
    .kr_p1         (kr_p1),
    .kr_p2         (kr_p2),
    .cluster_urgent(dma_out_urgent),
    .coef_urgent   (coef_urgent),
    .reset         (reset),
    .close         (close),
    .advance       (advance),
    .advance_next  (advance_next),
    .step          (step),
    .step_next     (step_next),
    .kw_next       (kw_next),
    .freeze        (freeze),
    .seq_stall     (seq_stall)
  );

  picrite_hub_stage u_hub_stage (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .advance   (advance),
    .head_alu  (head_alu),
    .head_mac  (head_mac),
    .head_lsu  (head_lsu),
    .head_coef (head_coef),
    .head_kw   (head_kw),
    .head_kr   (head_kr),
    .slot_valid(slot_valid),
    .slot_alu  (slot_alu),
    .slot_mac  (slot_mac),
    .slot_lsu  (slot_lsu),
    .slot_coef (slot_coef),
    .valid_p5  (valid_p5),
    .kw_p6     (kw_p6),
    .kw_p7     (kw_p7),
    .kr_p1     (kr_p1),
    .kr_p2     (kr_p2)
  );

  picrite_flags u_flags (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .advance       (advance),
    .valid_p5      (valid_p5),
    .flag_out      (flag_out),
    .seq_flag      (seq_flag),
    .seq_flag_valid(seq_flag_valid)
  );

  // Crossbar
  picrite_write_network u_write_network (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .advance     (advance),
    .step        (step),
    .rw_out_valid(rw_out_valid),
    .rw_out_dest (rw_out_dest),
    .rw_out_reg  (rw_out_reg),
    .rw_out_data (rw_out_data),
    .rw_in_valid (rw_in_valid),
    .rw_in_reg   (rw_in_reg),
    .rw_in_data  (rw_in_data)
  );

  picrite_read_network u_read_network (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .advance    (advance),
    .step_next  (step_next),
    .kw_next    (kw_next),
    .slot_valid (slot_valid),
    .slot_lsu   (slot_lsu),
    .rr_in_valid(rr_in_valid),
    .rr_in_reg  (rr_in_reg),
    .rr_out_data(rr_out_data),
    .rd_in_valid(rd_in_valid),
    .rd_in_data (rd_in_data)
  );

  // Coefficient memory and DMA
  picrite_coef_memory u_coef_memory (
    .clk       (clk),
    .reset     (reset),
    .clear     (dma_clear),
    .scan_en   (scan_en),
    .advance   (advance),
    .slot_valid(slot_valid),
    .slot_coef (slot_coef),
    .coef_word (coef_word),
    .dma_start (coef_start),
    .dma_write (coef_write),
    .dma_addr  (coef_addr),
    .dma_wdata (coef_wdata),
    .dma_done  (coef_done),
    .dma_rdata (coef_rdata),
    .urgent    (coef_urgent)
  );

  picrite_dma u_dma (
    .clk           (clk),
    .reset         (reset),
    .close         (close),
    .scan_en       (scan_en),
    .dma_req_valid (dma_req_valid),
    .dma_req_ready (dma_req_ready),
    .dma_req_write (dma_req_write),
    .dma_req_addr  (dma_req_addr),
    .dma_req_wdata (dma_req_wdata),
    .dma_rsp_valid (dma_rsp_valid),
    .dma_rsp_ready (dma_rsp_ready),
    .dma_rsp_rdata (dma_rsp_rdata),
    .dma_rsp_error (dma_rsp_error),
    .response_taken(response_taken),
    .clear         (dma_clear),
    .dma_in_valid  (dma_in_valid),
    .dma_in_write  (dma_in_write),
    .dma_in_row    (dma_in_row),
    .dma_in_wdata  (dma_in_wdata),
    .dma_out_done  (dma_out_done),
    .dma_out_rdata (dma_out_rdata),
    .coef_start    (coef_start),
    .coef_write    (coef_write),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_done     (coef_done),
    .coef_rdata    (coef_rdata)
  );

  // APB registers
  picrite_apb u_apb (
    .pclk        (pclk),
    .reset       (apb_reset),
    .scan_en     (scan_en),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .core_reset  (reset),
    .core_request(core_request),
    .core_ack    (core_ack),
    .core_write  (core_write),
    .core_select (core_select),
    .core_wdata  (core_wdata),
    .core_rdata  (core_rdata)
  );

  picrite_apb_core u_apb_core (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .request       (core_request),
    .ack           (core_ack),
    .write         (core_write),
    .select        (core_select),
    .wdata         (core_wdata),
    .rdata         (core_rdata),
    .bundle_accept (accept),
    .stall         (seq_stall),
    .freeze        (freeze),
    .response_taken(response_taken)
  );

  // Partitions
  picrite_cluster u_cluster0 (
    .clk           (clk),
    .core_reset    (reset_request),
    .adv           (advance_next),
    .slot_valid    (slot_valid),
    .slot_alu      (slot_alu[0*ALU_SLOT_BITS +: ALU_SLOT_BITS]),
    .slot_mac      (slot_mac[0*MAC_SLOT_BITS +: MAC_SLOT_BITS]),
    .slot_lsu      (slot_lsu[0*LSU_SLOT_BITS +: LSU_SLOT_BITS]),
    .coef_word     (coef_word),
    .rw_in_valid   (rw_in_valid[0]),
    .rw_in_reg     (rw_in_reg[0]),
    .rw_in_data    (rw_in_data[0]),
    .rr_in_valid   (rr_in_valid[0]),
    .rr_in_reg     (rr_in_reg[0]),
    .rd_in_valid   (rd_in_valid[0]),
    .rd_in_data    (rd_in_data[0]),
    .dma_in_valid  (dma_in_valid[0]),
    .dma_in_write  (dma_in_write),
    .dma_in_row    (dma_in_row),
    .dma_in_wdata  (dma_in_wdata),
    .rw_out_valid  (rw_out_valid[0]),
    .rw_out_dest   (rw_out_dest[0]),
    .rw_out_reg    (rw_out_reg[0]),
    .rw_out_data   (rw_out_data[0]),
    .rr_out_data   (rr_out_data[0]),
    .flag_out      (flag_out[0]),
    .dma_out_done  (dma_out_done[0]),
    .dma_out_rdata (dma_out_rdata[0]),
    .dma_out_urgent(dma_out_urgent[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0*CLUSTER_CHAINS +: CLUSTER_CHAINS]),
    .scan_out      (scan_out[0*CLUSTER_CHAINS +: CLUSTER_CHAINS])
  );

  picrite_cluster u_cluster1 (
    .clk           (clk),
    .core_reset    (reset_request),
    .adv           (advance_next),
    .slot_valid    (slot_valid),
    .slot_alu      (slot_alu[1*ALU_SLOT_BITS +: ALU_SLOT_BITS]),
    .slot_mac      (slot_mac[1*MAC_SLOT_BITS +: MAC_SLOT_BITS]),
    .slot_lsu      (slot_lsu[1*LSU_SLOT_BITS +: LSU_SLOT_BITS]),
    .coef_word     (coef_word),
    .rw_in_valid   (rw_in_valid[1]),
    .rw_in_reg     (rw_in_reg[1]),
    .rw_in_data    (rw_in_data[1]),
    .rr_in_valid   (rr_in_valid[1]),
    .rr_in_reg     (rr_in_reg[1]),
    .rd_in_valid   (rd_in_valid[1]),
    .rd_in_data    (rd_in_data[1]),
    .dma_in_valid  (dma_in_valid[1]),
    .dma_in_write  (dma_in_write),
    .dma_in_row    (dma_in_row),
    .dma_in_wdata  (dma_in_wdata),
    .rw_out_valid  (rw_out_valid[1]),
    .rw_out_dest   (rw_out_dest[1]),
    .rw_out_reg    (rw_out_reg[1]),
    .rw_out_data   (rw_out_data[1]),
    .rr_out_data   (rr_out_data[1]),
    .flag_out      (flag_out[1]),
    .dma_out_done  (dma_out_done[1]),
    .dma_out_rdata (dma_out_rdata[1]),
    .dma_out_urgent(dma_out_urgent[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1*CLUSTER_CHAINS +: CLUSTER_CHAINS]),
    .scan_out      (scan_out[1*CLUSTER_CHAINS +: CLUSTER_CHAINS])
  );

  picrite_cluster u_cluster2 (
    .clk           (clk),
    .core_reset    (reset_request),
    .adv           (advance_next),
    .slot_valid    (slot_valid),
    .slot_alu      (slot_alu[2*ALU_SLOT_BITS +: ALU_SLOT_BITS]),
    .slot_mac      (slot_mac[2*MAC_SLOT_BITS +: MAC_SLOT_BITS]),
    .slot_lsu      (slot_lsu[2*LSU_SLOT_BITS +: LSU_SLOT_BITS]),
    .coef_word     (coef_word),
    .rw_in_valid   (rw_in_valid[2]),
    .rw_in_reg     (rw_in_reg[2]),
    .rw_in_data    (rw_in_data[2]),
    .rr_in_valid   (rr_in_valid[2]),
    .rr_in_reg     (rr_in_reg[2]),
    .rd_in_valid   (rd_in_valid[2]),
    .rd_in_data    (rd_in_data[2]),
    .dma_in_valid  (dma_in_valid[2]),
    .dma_in_write  (dma_in_write),
    .dma_in_row    (dma_in_row),
    .dma_in_wdata  (dma_in_wdata),
    .rw_out_valid  (rw_out_valid[2]),
    .rw_out_dest   (rw_out_dest[2]),
    .rw_out_reg    (rw_out_reg[2]),
    .rw_out_data   (rw_out_data[2]),
    .rr_out_data   (rr_out_data[2]),
    .flag_out      (flag_out[2]),
    .dma_out_done  (dma_out_done[2]),
    .dma_out_rdata (dma_out_rdata[2]),
    .dma_out_urgent(dma_out_urgent[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2*CLUSTER_CHAINS +: CLUSTER_CHAINS]),
    .scan_out      (scan_out[2*CLUSTER_CHAINS +: CLUSTER_CHAINS])
  );

  picrite_cluster u_cluster3 (
    .clk           (clk),
    .core_reset    (reset_request),
    .adv           (advance_next),
    .slot_valid    (slot_valid),
    .slot_alu      (slot_alu[3*ALU_SLOT_BITS +: ALU_SLOT_BITS]),
    .slot_mac      (slot_mac[3*MAC_SLOT_BITS +: MAC_SLOT_BITS]),
    .slot_lsu      (slot_lsu[3*LSU_SLOT_BITS +: LSU_SLOT_BITS]),
    .coef_word     (coef_word),
    .rw_in_valid   (rw_in_valid[3]),
    .rw_in_reg     (rw_in_reg[3]),
    .rw_in_data    (rw_in_data[3]),
    .rr_in_valid   (rr_in_valid[3]),
    .rr_in_reg     (rr_in_reg[3]),
    .rd_in_valid   (rd_in_valid[3]),
    .rd_in_data    (rd_in_data[3]),
    .dma_in_valid  (dma_in_valid[3]),
    .dma_in_write  (dma_in_write),
    .dma_in_row    (dma_in_row),
    .dma_in_wdata  (dma_in_wdata),
    .rw_out_valid  (rw_out_valid[3]),
    .rw_out_dest   (rw_out_dest[3]),
    .rw_out_reg    (rw_out_reg[3]),
    .rw_out_data   (rw_out_data[3]),
    .rr_out_data   (rr_out_data[3]),
    .flag_out      (flag_out[3]),
    .dma_out_done  (dma_out_done[3]),
    .dma_out_rdata (dma_out_rdata[3]),
    .dma_out_urgent(dma_out_urgent[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*CLUSTER_CHAINS +: CLUSTER_CHAINS]),
    .scan_out      (scan_out[3*CLUSTER_CHAINS +: CLUSTER_CHAINS])
  );

  // The top chains are stitched in the flow
  assign scan_out[TOP_CHAINS-1:NUM_CLUSTERS*CLUSTER_CHAINS] = '0;

endmodule
