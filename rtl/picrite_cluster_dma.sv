// Cluster DMA slots

module picrite_cluster_dma
  import picrite_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,

  input  logic        dma_in_valid,
  input  logic        dma_in_write,
  input  logic [7:0]  dma_in_row,
  input  logic [63:0] dma_in_wdata,

  input  logic [1:0]  core_use,
  input  logic [63:0] read_data,
  output logic [1:0]  go,
  output logic        write,
  output logic [7:0]  row,
  output logic [63:0] wdata,

  output logic        done,
  output logic [63:0] rdata,
  output logic        urgent
);

  localparam int COUNT_BITS = $clog2(DMA_WAIT_LIMIT + 1);

  logic                  slot_clk;
  logic [1:0]            pending;
  logic [1:0]            capture;
  logic [1:0]            finished;
  logic [1:0]            performed;
  logic [COUNT_BITS-1:0] wait_count;
  logic [15:0]           clear_shift;
  logic                  clear;

  // Hold the beat in the two half slots
  picrite_clock_gate slot_gate (
    .clk        (clk),
    .enable     (dma_in_valid),
    .test_enable(scan_en),
    .gated_clk  (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    write <= dma_in_write;
    row <= dma_in_row;
    wdata <= dma_in_wdata;
  end

  // Clear the slots once the core reset has been held 16 cycles
  // A beat that reached the slots before the reset is still performed whole
  // while the reset is held, so only this late clear defines the slots after
  // power-up.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_shift <= {clear_shift[14:0], 1'b1};
    end else begin
      clear_shift <= '0;
    end
  end

  assign clear = clear_shift[15];

  // Perform a half when the core leaves its SRAM free
  assign go = pending & ~core_use;
  assign performed = finished | (go & {2{write}}) | capture;

  always_ff @(posedge clk) begin
    if (clear) begin
      pending <= '0;
      capture <= '0;
      finished <= '0;
      done <= 1'b0;
    end else begin
      capture <= go & ~{2{write}};
      done <= &performed;
      if (dma_in_valid) begin
        pending <= 2'b11;
        finished <= '0;
      end else begin
        pending <= pending & ~go;
        finished <= &performed ? 2'b00 : performed;
      end
    end
  end

  // Capture read data in the cycle after each read half
  for (genvar h = 0; h < 2; h++) begin : gen_read
    logic        gated_clk;
    logic [31:0] value;

    picrite_clock_gate gate (
      .clk        (clk),
      .enable     (capture[h]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= read_data[32 * h +: 32];
    end

    assign rdata[32 * h +: 32] = value;
  end

  // Escalate once when a half has waited the limit
  always_ff @(posedge clk) begin
    if (reset) begin
      wait_count <= '0;
      urgent <= 1'b0;
    end else begin
      urgent <= |(pending & ~go) && wait_count == COUNT_BITS'(DMA_WAIT_LIMIT - 1);
      if (dma_in_valid) begin
        wait_count <= '0;
      end else if (|pending && wait_count != COUNT_BITS'(DMA_WAIT_LIMIT)) begin
        wait_count <= wait_count + 1'b1;
      end
    end
  end

endmodule
