// DMA engine and buffers

module picrite_dma
  import picrite_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          close,
  input  logic                          scan_en,

  input  logic                          dma_req_valid,
  output logic                          dma_req_ready,
  input  logic                          dma_req_write,
  input  logic [DMA_ADDR_BITS-1:0]      dma_req_addr,
  input  logic [63:0]                   dma_req_wdata,
  output logic                          dma_rsp_valid,
  input  logic                          dma_rsp_ready,
  output logic [63:0]                   dma_rsp_rdata,
  output logic                          dma_rsp_error,
  output logic                          response_taken,
  output logic                          clear,

  output logic [NUM_CLUSTERS-1:0]       dma_in_valid,
  output logic                          dma_in_write,
  output logic [7:0]                    dma_in_row,
  output logic [63:0]                   dma_in_wdata,
  input  logic [NUM_CLUSTERS-1:0]       dma_out_done,
  input  logic [NUM_CLUSTERS-1:0][63:0] dma_out_rdata,

  output logic                          coef_start,
  output logic                          coef_write,
  output logic [9:0]                    coef_addr,
  output logic [63:0]                   coef_wdata,
  input  logic                          coef_done,
  input  logic [63:0]                   coef_rdata
);

  localparam int REQUEST_BITS = 1 + DMA_ADDR_BITS + 64;
  localparam int RESPONSE_BITS = 1 + 64;

  logic [15:0]                clear_shift;

  logic                       request_accept;
  logic [REQUEST_BITS-1:0]    request_in;
  logic [REQUEST_BITS-1:0]    request0;
  logic [REQUEST_BITS-1:0]    request1;
  logic                       request_valid0;
  logic                       request_valid1;
  logic                       request_keep0;
  logic                       request_keep1;
  logic                       request_load0;
  logic                       request_load1;
  logic                       request_valid0_next;
  logic                       request_valid1_next;
  logic                       request0_clk;
  logic                       request1_clk;

  logic                       head_write;
  logic [DMA_ADDR_BITS-1:0]   head_addr;
  logic [63:0]                head_wdata;
  logic                       head_coef;
  logic [1:0]                 head_cluster;

  logic                       busy;
  logic                       start;
  logic                       done;
  logic                       lost;
  logic                       pop;
  logic [63:0]                beat_rdata;

  logic [RESPONSE_BITS-1:0]   response_in;
  logic [RESPONSE_BITS-1:0]   response0;
  logic [RESPONSE_BITS-1:0]   response1;
  logic                       response_valid1;
  logic                       response_pop;
  logic                       response_keep0;
  logic                       response_load0;
  logic                       response_load1;
  logic                       response0_clk;
  logic                       response1_clk;

  // Clear the engine and both buffers once the core reset has been held 16 cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_shift <= {clear_shift[14:0], 1'b1};
    end else begin
      clear_shift <= '0;
    end
  end

  assign clear = clear_shift[15];

  // Request buffer, entry 0 is the head
  assign request_accept = dma_req_valid & dma_req_ready;
  assign request_in = {dma_req_write, dma_req_addr, dma_req_wdata};

  assign request_keep0 = request_valid1 | (request_valid0 & ~pop);
  assign request_keep1 = request_valid1 & ~pop;
  assign request_load0 = (request_accept & ~request_keep0) | (pop & request_valid1);
  assign request_load1 = request_accept & request_keep0;
  assign request_valid0_next = request_keep0 | request_accept;
  assign request_valid1_next = request_keep1 | request_load1;

  always_ff @(posedge clk) begin
    if (clear) begin
      request_valid0 <= 1'b0;
      request_valid1 <= 1'b0;
    end else begin
      request_valid0 <= request_valid0_next;
      request_valid1 <= request_valid1_next;
    end
  end

  // Ready when an entry is free after this cycle, closed with the core reset
  // The port clear can act at R2, the edge that opens the port, and empties
  // the buffer there, so it counts as a free entry.
  always_ff @(posedge clk) begin
    dma_req_ready <= ~close & (clear | ~request_valid1_next);
  end

  picrite_clock_gate request0_gate (
    .clk        (clk),
    .enable     (request_load0),
    .test_enable(scan_en),
    .gated_clk  (request0_clk)
  );

  picrite_clock_gate request1_gate (
    .clk        (clk),
    .enable     (request_load1),
    .test_enable(scan_en),
    .gated_clk  (request1_clk)
  );

  always_ff @(posedge request0_clk) begin
    request0 <= request_valid1 ? request1 : request_in;
  end

  always_ff @(posedge request1_clk) begin
    request1 <= request_in;
  end

  assign {head_write, head_addr, head_wdata} = request0;
  assign head_coef = head_addr[DMA_ADDR_BITS-1];
  assign head_cluster = head_addr[9:8];

  // One beat in flight, started only with room for its response
  // In a core reset no beat starts, the beat in flight completes with its
  // normal response, and each request behind it is answered as lost. The
  // clear can act one edge after the reset ends, so no beat starts before it.
  assign start = ~reset & ~clear & request_valid0 & ~busy & ~response_valid1;
  assign done = busy & (head_coef ? coef_done : dma_out_done[head_cluster]);
  assign lost = reset & request_valid0 & ~busy & ~response_valid1;
  assign pop = done | lost;

  always_ff @(posedge clk) begin
    if (clear) begin
      busy <= 1'b0;
    end else begin
      busy <= start | (busy & ~done);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CLUSTERS; c++) begin
      dma_in_valid[c] <= start && !head_coef && head_cluster == 2'(c);
    end
  end

  assign dma_in_write = head_write;
  assign dma_in_row = head_addr[7:0];
  assign dma_in_wdata = head_wdata;

  assign coef_start = start & head_coef;
  assign coef_write = head_write;
  assign coef_addr = head_addr[9:0];
  assign coef_wdata = head_wdata;

  // Responses carry read data, zero for writes and for lost requests
  assign beat_rdata = head_coef ? coef_rdata : dma_out_rdata[head_cluster];
  assign response_in = {lost, (done & ~head_write) ? beat_rdata : 64'd0};

  // Response buffer, entry 0 drives the port
  assign response_pop = dma_rsp_valid & dma_rsp_ready;
  assign response_keep0 = response_valid1 | (dma_rsp_valid & ~response_pop);
  assign response_load0 = (pop & ~response_keep0) | (response_pop & response_valid1);
  assign response_load1 = pop & response_keep0;

  always_ff @(posedge clk) begin
    if (clear) begin
      dma_rsp_valid <= 1'b0;
      response_valid1 <= 1'b0;
    end else begin
      dma_rsp_valid <= response_keep0 | pop;
      response_valid1 <= (response_valid1 & ~response_pop) | response_load1;
    end
  end

  picrite_clock_gate response0_gate (
    .clk        (clk),
    .enable     (response_load0),
    .test_enable(scan_en),
    .gated_clk  (response0_clk)
  );

  picrite_clock_gate response1_gate (
    .clk        (clk),
    .enable     (response_load1),
    .test_enable(scan_en),
    .gated_clk  (response1_clk)
  );

  always_ff @(posedge response0_clk) begin
    response0 <= response_valid1 ? response1 : response_in;
  end

  always_ff @(posedge response1_clk) begin
    response1 <= response_in;
  end

  // Qualify the error flag, so it is defined before the first response
  assign dma_rsp_error = response0[64] & dma_rsp_valid;
  assign dma_rsp_rdata = response0[63:0];
  assign response_taken = response_pop;

endmodule
