module staging (
  input  logic         clk_fab,
  input  logic         test_mode,
  input  logic         clk_segment,
  input  logic         clk_stage_read,
  input  logic         core_reset,
  input  logic         fab_down,
  input  logic         fab_reset,
  input  logic         fab_stop,
  input  logic         core_down,
  input  logic         fab_quiet,

  // read returns
  input  logic         tm_read_data_valid,
  input  logic [3:0]   tm_read_data_port,
  input  logic [255:0] tm_read_data,

  // core side
  output logic [9:0]   write_count [16],
  output logic [9:0]   read_count [16],
  input  logic         free_valid,
  input  logic [3:0]   free_port,
  input  logic [1:0]   free_rows,
  input  logic [3:0]   read_enable,
  input  logic [6:0]   read_address [4],
  output logic [63:0]  read_data [4]
);

  // write side
  logic [9:0]  fab_count [16];
  logic [159:0] fab_count_gray;
  logic        fab_flush;
  logic        accept;

  assign fab_flush = fab_reset || core_down;
  assign accept = tm_read_data_valid && !fab_quiet && !fab_stop && !fab_flush;

  // return register by the north pins. Its clock opens only for a valid return, so the return bus,
  // which the traffic manager may drive with any data between returns, moves nothing behind it.
  logic         return_clk;
  logic         return_valid;
  logic [3:0]   return_port;
  logic [255:0] return_data;

  clock_gate u_return_gate (
    .clk         (clk_fab),
    .enable      (tm_read_data_valid),
    .test_enable (test_mode),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_port <= tm_read_data_port;
    return_data <= tm_read_data;
  end

  always_ff @(posedge clk_fab) begin
    if (fab_flush) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= accept;
    end
  end

  // write-enable clock gating: the write counters take a clock edge only on a written return or a flush
  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk_fab),
    .enable      (return_valid || fab_flush),
    .test_enable (test_mode),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    for (int port = 0; port < 16; port++) begin
      logic [9:0] next_count;
      next_count = fab_count[port] + 10'd1;
      if (fab_flush) begin
        fab_count[port] <= '0;
        fab_count_gray[10 * port +: 10] <= '0;
      end else if (return_valid && return_port == port[3:0]) begin
        fab_count[port] <= next_count;
        fab_count_gray[10 * port +: 10] <= next_count ^ (next_count >> 1);
      end
    end
  end

  // write pointers into the core domain
  logic [159:0] core_count_gray;

  synchronizer #(.WIDTH(160)) u_write_count_sync (
    .clk      (clk_segment),
    .clear    (core_reset || fab_down),
    .async_in (fab_count_gray),
    .sync_out (core_count_gray)
  );

  always_comb begin
    for (int port = 0; port < 16; port++) begin
      logic [9:0] gray;
      gray = core_count_gray[10 * port +: 10];
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        write_count[port][bit_index] = ^(gray >> bit_index);
      end
    end
  end

  // read pointers
  always_ff @(posedge clk_stage_read) begin
    for (int port = 0; port < 16; port++) begin
      if (core_reset || fab_down) begin
        read_count[port] <= '0;
      end else if (free_valid && free_port == port[3:0]) begin
        read_count[port] <= read_count[port] + {8'd0, free_rows};
      end
    end
  end

  // lanes: lane i holds bytes 8i to 8i+7 of each row
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    regfile_staging u_lane (
      .write_clk     (clk_fab),
      .write_enable  (return_valid),
      .write_address ({return_port, fab_count[return_port][2:0]}),
      .write_data    (return_data[255 - 64 * lane -: 64]),
      .read_clk      (clk_stage_read),
      .read_enable   (read_enable[lane]),
      .read_address  (read_address[lane]),
      .read_data     (read_data[lane])
    );
  end

endmodule
