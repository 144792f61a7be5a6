// Coefficient memory

module picrite_coef_memory
  import picrite_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       clear,
  input  logic                       scan_en,
  input  logic                       advance,

  input  logic                       slot_valid,
  input  logic [COEF_FIELD_BITS-1:0] slot_coef,
  output logic [127:0]               coef_word,

  input  logic                       dma_start,
  input  logic                       dma_write,
  input  logic [9:0]                 dma_addr,
  input  logic [63:0]                dma_wdata,
  output logic                       dma_done,
  output logic [63:0]                dma_rdata,
  output logic                       urgent
);

  logic                read_enable;
  logic                read_bank;
  logic [7:0]          read_row;
  logic [1:0]          core_read;

  logic                stage_clk;
  logic                enable_d;
  logic                bank_d;
  logic                fresh;
  logic [1:0][127:0]   bank_data;
  logic [127:0]        read_word;
  logic                capture_clk;
  logic [127:0]        capture;
  logic                coef_clk;

  logic                dma_bank;
  logic [7:0]          dma_row;
  logic                dma_half;
  logic                gather_only;
  logic                pending;
  logic                perform;
  logic [1:0]          dma_access;
  logic                gather_clk;
  logic [63:0]         gather;
  logic [2:0]          wait_count;
  logic [127:0]        dma_word;

  // Core read of a bank by B1 at the advance into D
  assign read_enable = slot_coef[9];
  assign read_bank = slot_coef[8];
  assign read_row = slot_coef[7:0];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      core_read[k] = advance && slot_valid && read_enable && read_bank == 1'(k);
    end
  end

  // Coefficient fields of the bundle in D
  picrite_clock_gate stage_gate (
    .clk        (clk),
    .enable     (advance | reset),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      enable_d <= 1'b0;
    end else begin
      enable_d <= slot_valid && read_enable;
    end
  end

  always_ff @(posedge stage_clk) begin
    bank_d <= read_bank;
  end

  // The SRAM output holds the word only in the cycle after the read
  always_ff @(posedge clk) begin
    fresh <= advance;
  end

  assign read_word = bank_data[bank_d];

  picrite_clock_gate capture_gate (
    .clk        (clk),
    .enable     (fresh & enable_d),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= read_word;
  end

  // Coefficient register (E), broadcast to every cluster
  picrite_clock_gate coef_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    if (!enable_d) begin
      coef_word <= '0;
    end else if (fresh) begin
      coef_word <= read_word;
    end else begin
      coef_word <= capture;
    end
  end

  // DMA slot, performed in a cycle in which the core leaves the bank free
  assign dma_bank = dma_addr[9];
  assign dma_row = dma_addr[8:1];
  assign dma_half = dma_addr[0];
  assign gather_only = dma_write && !dma_half;
  assign perform = pending && (gather_only || !core_read[dma_bank]);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      dma_access[k] = perform && !gather_only && dma_bank == 1'(k);
    end
  end

  // A beat started before a core reset is performed while the reset is held,
  // and the engine's port clear defines the slot after power-up
  always_ff @(posedge clk) begin
    if (clear) begin
      pending <= 1'b0;
      dma_done <= 1'b0;
    end else begin
      pending <= dma_start | (pending & ~perform);
      dma_done <= perform;
    end
  end

  // Half 0 of a write waits in the gather register for half 1
  picrite_clock_gate gather_gate (
    .clk        (clk),
    .enable     (perform & gather_only),
    .test_enable(scan_en),
    .gated_clk  (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather <= dma_wdata;
  end

  assign dma_word = {dma_wdata, gather};
  assign dma_rdata = dma_half ? bank_data[dma_bank][127:64] : bank_data[dma_bank][63:0];

  // Escalate once when the slot has waited the limit
  always_ff @(posedge clk) begin
    if (reset) begin
      wait_count <= 3'd0;
      urgent <= 1'b0;
    end else begin
      urgent <= pending && !perform && wait_count == 3'(DMA_WAIT_LIMIT - 1);
      if (pending && !perform) begin
        wait_count <= wait_count + 3'd1;
      end else begin
        wait_count <= 3'd0;
      end
    end
  end

  // Banks
  for (genvar k = 0; k < 2; k++) begin : gen_bank
    picrite_sram_256x128 sram (
      .clk         (clk),
      .chip_enable (core_read[k] | dma_access[k]),
      .write_enable(dma_access[k] & dma_write),
      .address     (core_read[k] ? read_row : dma_row),
      .write_data  (dma_word),
      .read_data   (bank_data[k])
    );
  end

endmodule
