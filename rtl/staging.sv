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

  // lane count of each request as it is issued
  input  logic         request_issued,
  input  logic [3:0]   request_issue_port,
  input  logic [1:0]   request_issue_lanes,

  // core side
  output logic [3:0]   write_count [16],
  output logic [11:0]  written_lanes [16],
  output logic [11:0]  read_count [16],
  input  logic         free_valid,
  input  logic [3:0]   free_port,
  input  logic [2:0]   free_lanes,
  input  logic [3:0]   read_enable,
  input  logic [6:0]   read_address [4],
  output logic [63:0]  read_data [4]
);

  // write side
  logic [3:0]  fab_count [16];
  logic [63:0] fab_count_gray;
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

  // lane count of each request, less one, at {port, request number}. It is written as the request is issued,
  // and read on the fab side when its return arrives and on the core side once the synchronized write count
  // shows that return. An entry is written again only for the request 16 later, which fetch grants only
  // once the core has counted the earlier one written.
  logic [3:0]  issue_index [16];
  logic [31:0] lane_table [16];

  // The issue counters stay on the fab root, because behind a gate of their own their registers, spread along
  // the table gates, made the latest fab tree and set the fab insertion target (route-19: 362.3 ps, leaves 375.4).
  always_ff @(posedge clk_fab) begin
    for (int port = 0; port < 16; port++) begin
      if (fab_flush) begin
        issue_index[port] <= '0;
      end else if (request_issued && request_issue_port == port[3:0]) begin
        issue_index[port] <= issue_index[port] + 4'd1;
      end
    end
  end

  for (genvar port = 0; port < 16; port++) begin : g_table
    logic table_write;
    logic table_clk;
    logic [31:0] entries;
    assign table_write = request_issued && request_issue_port == port[3:0];
    clock_gate u_table_gate (
      .clk         (clk_fab),
      .enable      (table_write),
      .test_enable (test_mode),
      .gated_clk   (table_clk)
    );
    always_ff @(posedge table_clk) begin
      for (int entry = 0; entry < 16; entry++) begin
        if (issue_index[port] == 4'(entry)) begin
          entries[2 * entry +: 2] <= request_issue_lanes;
        end
      end
    end
    assign lane_table[port] = entries;
  end

  // placement of the return in the port's ring of 32 lanes
  logic [4:0]  fab_lane [16];
  logic [4:0]  return_lane;
  logic [1:0]  return_lanes;
  logic [3:0]  lane_write;
  logic [2:0]  lane_row [4];
  logic [63:0] lane_data [4];

  always_comb begin
    return_lane = fab_lane[return_port];
    return_lanes = 2'(lane_table[return_port] >> {fab_count[return_port], 1'b0});
    for (int lane = 0; lane < 4; lane++) begin
      logic [1:0] part;
      part = 2'(lane) - return_lane[1:0];
      lane_write[lane] = return_valid && part <= return_lanes;
      lane_row[lane] = return_lane[4:2] + {2'd0, 2'(lane) < return_lane[1:0]};
      lane_data[lane] = return_data[255 - 64 * part -: 64];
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
      logic [3:0] next_count;
      next_count = fab_count[port] + 4'd1;
      if (fab_flush) begin
        fab_count[port] <= '0;
        fab_count_gray[4 * port +: 4] <= '0;
        fab_lane[port] <= '0;
      end else if (return_valid && return_port == port[3:0]) begin
        fab_count[port] <= next_count;
        fab_count_gray[4 * port +: 4] <= next_count ^ (next_count >> 1);
        fab_lane[port] <= return_lane + {3'd0, return_lanes} + 5'd1;
      end
    end
  end

  // write pointers into the core domain
  logic [63:0] core_count_gray;

  synchronizer #(.WIDTH(64)) u_write_count_sync (
    .clk      (clk_segment),
    .clear    (core_reset || fab_down),
    .async_in (fab_count_gray),
    .sync_out (core_count_gray)
  );

  logic [3:0] synced_count [16];

  always_comb begin
    for (int port = 0; port < 16; port++) begin
      logic [3:0] gray;
      gray = core_count_gray[4 * port +: 4];
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        synced_count[port][bit_index] = ^(gray >> bit_index);
      end
    end
  end

  // written lanes: the lane count of each return that the write count shows, one return a cycle. The core
  // clock is faster than the fab clock, so the count moves by at most one while the region is open.
  logic [3:0]  seen_count [16];
  logic [11:0] seen_lanes [16];
  logic [15:0] seen_step;
  logic [2:0]  step_lanes [16];

  always_comb begin
    for (int port = 0; port < 16; port++) begin
      seen_step[port] = seen_count[port] != synced_count[port];
      step_lanes[port] = {1'b0, 2'(lane_table[port] >> {seen_count[port], 1'b0})} + 3'd1;
      written_lanes[port] = seen_lanes[port] + (seen_step[port] ? {9'd0, step_lanes[port]} : 12'd0);
    end
  end

  always_ff @(posedge clk_segment) begin
    for (int port = 0; port < 16; port++) begin
      if (core_reset || fab_down) begin
        seen_count[port] <= '0;
        seen_lanes[port] <= '0;
      end else if (seen_step[port]) begin
        seen_count[port] <= seen_count[port] + 4'd1;
        seen_lanes[port] <= written_lanes[port];
      end
    end
  end

  assign write_count = seen_count;

  // read pointers
  always_ff @(posedge clk_stage_read) begin
    for (int port = 0; port < 16; port++) begin
      if (core_reset || fab_down) begin
        read_count[port] <= '0;
      end else if (free_valid && free_port == port[3:0]) begin
        read_count[port] <= read_count[port] + {9'd0, free_lanes};
      end
    end
  end

  // register file i holds lane i of each staging row
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    regfile_staging u_lane (
      .write_clk     (clk_fab),
      .write_enable  (lane_write[lane]),
      .write_address ({return_port, lane_row[lane]}),
      .write_data    (lane_data[lane]),
      .read_clk      (clk_stage_read),
      .read_enable   (read_enable[lane]),
      .read_address  (read_address[lane]),
      .read_data     (read_data[lane])
    );
  end

endmodule
