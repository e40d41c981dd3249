module fetch
  import dsf_pkg::*;
(
  input  logic        clk_segment,
  input  logic        clk_fab,
  input  logic        core_reset,
  input  logic        core_stop,
  input  logic        fab_down,
  input  logic        fab_reset,
  input  logic        fab_stop,
  input  logic        core_down,
  input  logic        fab_quiet,

  input  logic [31:0] slot_valid,
  input  logic [15:0] slot_older,
  input  slot_info_t  slot_info [32],
  input  logic [31:0] slot_started,
  input  logic [31:0] slot_dropped,
  input  logic [31:0] slot_release_req,
  input  logic [31:0] slot_release_ack,

  input  logic [9:0]  read_count [16],
  input  logic [9:0]  write_count [16],
  output logic [9:0]  ring_base [32],
  output logic [31:0] slot_staged,
  output logic [31:0] slot_fetched,

  output logic        tm_read_req_valid,
  output logic [3:0]  tm_read_req_port,
  output logic [24:0] tm_read_req_addr,

  output logic        busy
);

  logic [9:0]  fetch_row [32];
  logic [9:0]  frame_rows [32];
  logic [9:0]  issue_count [16];

  logic [9:0]  read_floor [16];
  logic [15:0] refill_request;
  logic [15:0] prefetch_request;
  logic [15:0] request_slot;
  logic [15:0] granted;

  logic        push_valid;
  logic [3:0]  push_port;
  logic        push_slot;
  logic [9:0]  push_row;

  logic [3:0]  fifo_used;
  // room is judged from the used count, which also covers the push in flight
  /* verilator lint_off UNUSEDSIGNAL */
  logic        fifo_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        fifo_flush;

  assign fifo_flush = core_reset || fab_down;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      frame_rows[slot] = {1'b0, slot_info[slot].length[13:5]} + {9'd0, slot_info[slot].length[4:0] != '0};
      slot_fetched[slot] = fetch_row[slot] == frame_rows[slot];
    end
  end

  // an underrun can take the reader past rows still on their way, which hold their rows until written
  always_ff @(posedge clk_segment) begin
    for (int port = 0; port < PORTS; port++) begin
      if (10'(read_count[port] - write_count[port]) < 10'd512) begin
        read_floor[port] <= write_count[port];
      end else begin
        read_floor[port] <= read_count[port];
      end
    end
  end

  // candidates, one cycle behind the fetch state
  always_ff @(posedge clk_segment) begin
    for (int port = 0; port < PORTS; port++) begin
      logic [4:0] older;
      logic [4:0] newer;
      logic       older_needs;
      logic       newer_needs;
      logic [4:0] slot;
      logic [9:0] in_use;
      older = {port[3:0], slot_older[port]};
      newer = {port[3:0], !slot_older[port]};
      older_needs = slot_valid[older] && !slot_dropped[older] && fetch_row[older] != frame_rows[older];
      newer_needs = slot_valid[newer] && !slot_dropped[newer] && fetch_row[newer] != frame_rows[newer];
      slot = older_needs ? older : newer;
      in_use = issue_count[port] - read_floor[port];
      request_slot[port] <= slot[0];
      refill_request[port] <= (older_needs || newer_needs) && in_use < 10'(STAGING_ROWS) && slot_started[slot];
      prefetch_request[port] <= (older_needs || newer_needs) && in_use < 10'(STAGING_ROWS) && !slot_started[slot];
    end
  end

  // arbitration: refills first, then at most two prefetches queued
  logic [3:0]  pointer;
  logic [15:0] refill_live;
  logic [15:0] prefetch_live;
  logic [15:0] request;
  logic        grant_valid;
  logic [3:0]  grant_port;
  logic [4:0]  grant_slot;
  logic [4:0]  queued;

  function automatic logic [4:0] first_from(input logic [15:0] vector, input logic [3:0] start);
    logic [15:0] upper;
    logic [15:0] pick;
    logic [15:0] one_hot;
    logic [4:0]  result;
    upper = vector & ~((16'd1 << start) - 16'd1);
    pick = upper != '0 ? upper : vector;
    one_hot = pick & (~pick + 16'd1);
    result = '0;
    for (int index = 0; index < 16; index++) begin
      if (one_hot[index]) begin
        result = {1'b1, index[3:0]};
      end
    end
    return result;
  endfunction

  always_comb begin
    logic [4:0] choice;
    queued = {1'b0, fifo_used} + {4'd0, push_valid};
    for (int port = 0; port < 16; port++) begin
      logic [4:0] slot;
      slot = {port[3:0], request_slot[port]};
      refill_live[port] = refill_request[port] && !granted[port] && slot_valid[slot] && !slot_dropped[slot];
      prefetch_live[port] = prefetch_request[port] && !granted[port] && slot_valid[slot] && !slot_dropped[slot];
    end
    if (refill_live != '0) begin
      request = refill_live;
    end else if (queued <= 5'd1) begin
      request = prefetch_live;
    end else begin
      request = '0;
    end
    choice = first_from(request, pointer);
    grant_valid = choice[4] && queued <= 5'd7 && !core_stop && !fab_down;
    grant_port = choice[3:0];
    grant_slot = {grant_port, request_slot[grant_port]};
  end

  always_ff @(posedge clk_segment) begin
    if (core_reset) begin
      pointer <= '0;
      granted <= '0;
      push_valid <= 1'b0;
    end else begin
      granted <= '0;
      push_valid <= grant_valid;
      if (grant_valid) begin
        pointer <= grant_port + 4'd1;
        granted[grant_port] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_segment) begin
    push_port <= grant_port;
    push_slot <= grant_slot[0];
    push_row <= fetch_row[grant_slot];
  end

  // fetch progress
  always_ff @(posedge clk_segment) begin
    for (int slot = 0; slot < 32; slot++) begin
      if (core_reset || fab_down || slot_release_ack[slot]) begin
        fetch_row[slot] <= '0;
      end else if (grant_valid && grant_slot == slot[4:0]) begin
        fetch_row[slot] <= fetch_row[slot] + 10'd1;
        if (fetch_row[slot] == '0) begin
          ring_base[slot] <= issue_count[slot / 2];
        end
      end
    end
    for (int port = 0; port < 16; port++) begin
      if (core_reset || fab_down) begin
        issue_count[port] <= '0;
      end else if (grant_valid && grant_port == port[3:0]) begin
        issue_count[port] <= issue_count[port] + 10'd1;
      end
    end
  end

  // frame ready to start: remaining rows staged, or all eight rows of the port filled
  always_ff @(posedge clk_segment) begin
    for (int slot = 0; slot < 32; slot++) begin
      logic [9:0] filled;
      logic [9:0] last_row;
      logic       older_gone;
      filled = write_count[slot / 2] - read_count[slot / 2];
      last_row = ring_base[slot] + frame_rows[slot] - 10'd1;
      // eight filled rows count only once no older frame holds any of them
      older_gone = slot_older[slot / 2] == slot[0] || !slot_valid[slot ^ 1] || slot_release_req[slot ^ 1];
      slot_staged[slot] <= (fetch_row[slot] == frame_rows[slot] && 10'(last_row - write_count[slot / 2]) >= 10'd512)
                        || (filled == 10'(STAGING_ROWS) && older_gone && fetch_row[slot] != '0);
    end
  end

  // request fifo
  logic [28:0] push_data;
  logic        issue_valid;
  logic [28:0] issue_data;
  logic        issue_pop;
  logic        fab_flush;

  assign push_data = {push_port, slot_info[{push_port, push_slot}].address + {15'd0, push_row}};
  assign fab_flush = fab_reset || core_down;
  assign issue_pop = issue_valid && !fab_quiet && !fab_stop && !fab_flush;

  async_fifo #(
    .WIDTH      (29),
    .DEPTH_LOG2 (3)
  ) u_request_fifo (
    .wr_clk   (clk_segment),
    // storage without clock gates, behind the segment region's gate
    .test_enable (1'b0),
    .wr_flush (fifo_flush),
    .wr_push  (push_valid && !fifo_flush),
    .wr_data  (push_data),
    .wr_full  (fifo_full),
    .wr_used  (fifo_used),
    .rd_clk   (clk_fab),
    .rd_flush (fab_flush),
    .rd_pop   (issue_pop),
    .rd_valid (issue_valid),
    .rd_data  (issue_data)
  );

  // issue register
  always_ff @(posedge clk_fab) begin
    if (fab_reset) begin
      tm_read_req_valid <= 1'b0;
    end else begin
      tm_read_req_valid <= issue_pop;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (fab_reset) begin
      tm_read_req_port <= '0;
      tm_read_req_addr <= '0;
    end else if (issue_pop) begin
      tm_read_req_port <= issue_data[28:25];
      tm_read_req_addr <= issue_data[24:0];
    end
  end

  assign busy = push_valid;

endmodule
