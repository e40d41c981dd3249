module async_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH_LOG2 = 3,
  // 1: each storage entry has its own clock gate, opened only by a write into that entry
  parameter bit GATED_STORAGE = 0
) (
  // write side
  input  logic             wr_clk,
  input  logic             test_enable,
  input  logic             wr_flush,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic [DEPTH_LOG2:0] wr_used,

  // read side
  input  logic             rd_clk,
  input  logic             rd_flush,
  input  logic             rd_pop,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] gray);
    logic [DEPTH_LOG2:0] value;
    value[DEPTH_LOG2] = gray[DEPTH_LOG2];
    for (int bit_index = DEPTH_LOG2 - 1; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index + 1] ^ gray[bit_index];
    end
    return value;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  logic [DEPTH_LOG2:0] wr_pointer;
  logic [DEPTH_LOG2:0] wr_pointer_gray;
  logic [DEPTH_LOG2:0] rd_pointer;
  logic [DEPTH_LOG2:0] rd_pointer_gray;
  logic [DEPTH_LOG2:0] rd_pointer_gray_at_wr;
  logic [DEPTH_LOG2:0] wr_pointer_gray_at_rd;
  logic [DEPTH_LOG2:0] rd_pointer_at_wr;
  logic [DEPTH_LOG2:0] wr_pointer_at_rd;

  // write side
  assign rd_pointer_at_wr = from_gray(rd_pointer_gray_at_wr);
  assign wr_used = wr_pointer - rd_pointer_at_wr;
  assign wr_full = wr_used[DEPTH_LOG2];

  logic write;
  assign write = wr_push && !wr_full;

  if (GATED_STORAGE) begin : g_gated_storage
    // write-enable clock gating: an entry takes a clock edge only when it is written, or in test mode
    // Each entry is a register of its own, because a memory with a clock for each word cannot be mapped to flops
    // by the equivalence flow.
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic entry_write;
      logic entry_clk;
      logic [WIDTH-1:0] word;
      assign entry_write = write && (wr_pointer[DEPTH_LOG2-1:0] == DEPTH_LOG2'(entry));
      clock_gate u_gate (
        .clk         (wr_clk),
        .enable      (entry_write),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );
      always_ff @(posedge entry_clk) begin
        word <= wr_data;
      end
      assign storage[entry] = word;
    end
  end else begin : g_storage
    always_ff @(posedge wr_clk) begin
      if (write) begin
        storage[wr_pointer[DEPTH_LOG2-1:0]] <= wr_data;
      end
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_flush) begin
      wr_pointer <= '0;
      wr_pointer_gray <= '0;
    end else if (write) begin
      wr_pointer <= wr_pointer + 1'b1;
      wr_pointer_gray <= to_gray(wr_pointer + 1'b1);
    end
  end

  synchronizer #(.WIDTH(DEPTH_LOG2 + 1)) u_rd_pointer_sync (
    .clk      (wr_clk),
    .clear    (wr_flush),
    .async_in (rd_pointer_gray),
    .sync_out (rd_pointer_gray_at_wr)
  );

  // read side
  assign wr_pointer_at_rd = from_gray(wr_pointer_gray_at_rd);
  assign rd_valid = (wr_pointer_at_rd != rd_pointer);
  assign rd_data = storage[rd_pointer[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_flush) begin
      rd_pointer <= '0;
      rd_pointer_gray <= '0;
    end else if (rd_pop && rd_valid) begin
      rd_pointer <= rd_pointer + 1'b1;
      rd_pointer_gray <= to_gray(rd_pointer + 1'b1);
    end
  end

  synchronizer #(.WIDTH(DEPTH_LOG2 + 1)) u_wr_pointer_sync (
    .clk      (rd_clk),
    .clear    (rd_flush),
    .async_in (wr_pointer_gray),
    .sync_out (wr_pointer_gray_at_rd)
  );

endmodule
