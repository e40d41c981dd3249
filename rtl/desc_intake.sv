module desc_intake (
  input  logic clk_core,
  input  logic clk_fab,
  input  logic test_mode,

  // reset state
  input  logic core_reset,
  input  logic fab_down,
  input  logic fab_stop,
  input  logic fab_reset,
  input  logic core_down,
  input  logic fab_quiet,

  // traffic manager
  input  logic        tm_desc_valid,
  input  logic [63:0] tm_desc_data,
  output logic        tm_desc_ready,
  output logic        tm_desc_credit_valid,
  output logic [3:0]  tm_desc_credit_port,
  output logic        tm_desc_active,

  // core side
  output logic                  desc_waiting,
  output logic                  desc_valid,
  output dsf_pkg::descriptor_t  desc_head,
  input  logic                  desc_pop,
  input  logic                  credit_push,
  input  logic [3:0]            credit_port,
  output logic                  credit_full
);

  logic        desc_push;
  logic        desc_full;
  logic [3:0]  desc_used;
  logic        fifo_valid;
  logic        fifo_pop;
  logic [63:0] fifo_head;
  logic        flush_core;
  logic        active;
  logic        ready;
  logic        credit_available;
  logic [3:0]  credit_next_port;
  logic        credit_pop;
  logic        credit_valid;
  logic [3:0]  credit_port_out;

  // descriptors, fab to core
  assign desc_push = tm_desc_valid & tm_desc_ready;

  async_fifo #(
    .WIDTH         (64),
    .DEPTH_LOG2    (3),
    .GATED_STORAGE (1'b1)
  ) u_desc_fifo (
    .wr_clk      (clk_fab),
    .test_enable (test_mode),
    .wr_flush (fab_reset | core_down),
    .wr_push  (desc_push),
    .wr_data  (tm_desc_data),
    .wr_full  (desc_full),
    .wr_used  (desc_used),
    .rd_clk   (clk_core),
    .rd_flush (flush_core),
    .rd_pop   (fifo_pop),
    .rd_valid (fifo_valid),
    .rd_data  (fifo_head)
  );

  // head register, so that slot choice starts from a flop
  assign flush_core = core_reset | fab_down;
  assign fifo_pop = fifo_valid & (!desc_valid | desc_pop) & !flush_core;

  always_ff @(posedge clk_core) begin
    if (flush_core) begin
      desc_valid <= 1'b0;
    end else if (fifo_valid || desc_pop) begin
      desc_valid <= fifo_valid | (desc_valid & !desc_pop);
    end
    if (fifo_pop) begin
      desc_head <= dsf_pkg::descriptor_t'(fifo_head);
    end
  end

  assign desc_waiting = desc_valid | fifo_valid;

  // ready and active, dropped at once by the stop flag
  always_ff @(posedge clk_fab) begin
    active <= !fab_quiet;
    if (desc_push) begin
      ready <= !fab_quiet && (desc_used < 4'd7);
    end else begin
      ready <= !fab_quiet && !desc_full;
    end
  end

  assign tm_desc_active = active & !fab_stop;
  assign tm_desc_ready = ready & !fab_stop;

  // credit returns, core to fab
  async_fifo #(
    .WIDTH      (4),
    .DEPTH_LOG2 (2)
  ) u_credit_fifo (
    .wr_clk   (clk_core),
    // storage without clock gates
    .test_enable (1'b0),
    .wr_flush (flush_core),
    .wr_push  (credit_push),
    .wr_data  (credit_port),
    .wr_full  (credit_full),
    /* verilator lint_off PINCONNECTEMPTY */
    .wr_used  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rd_clk   (clk_fab),
    .rd_flush (fab_reset | core_down),
    .rd_pop   (credit_pop),
    .rd_valid (credit_available),
    .rd_data  (credit_next_port)
  );

  assign credit_pop = credit_available & active & !fab_stop;

  always_ff @(posedge clk_fab) begin
    credit_valid <= credit_pop;
    credit_port_out <= credit_pop ? credit_next_port : 4'd0;
  end

  // a credit that meets the fall of active is dropped with the others
  assign tm_desc_credit_valid = credit_valid & tm_desc_active;
  assign tm_desc_credit_port = credit_port_out & {4{tm_desc_credit_valid}};

endmodule
