module pull_control (
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        core_stop,
  input  logic        frames_held,

  input  logic        phy_pull_valid,
  input  logic [3:0]  phy_pull_port,
  input  logic        phy_frame_valid,
  input  logic [3:0]  phy_frame_port,
  input  logic [13:0] phy_frame_words,

  // first-word fit limits of each port's waiting frame
  input  logic [13:0] fit_words [16],
  input  logic [13:0] gap_words [16],
  input  logic [10:0] quarter_words [16],
  input  logic [15:0] short_kind,
  input  logic [15:0] shorter_kind,
  input  logic [15:0] plan_ok,

  output logic        capture_valid,
  output logic [3:0]  capture_port,
  output logic [3:0]  capture_entry_port,
  output logic        start_valid,
  output logic [3:0]  start_port,
  output logic [13:0] start_words,
  output logic [15:0] start_fits,
  output logic [15:0] start_gap,
  output logic [15:0] start_short,
  output logic [15:0] start_shorter,
  output logic [15:0] start_planned,
  output logic [13:0] words_left [16],

  output logic [15:0] frame_error_set
);

  logic [15:0] pull_hit;
  logic [15:0] start_hit;

  // The copy for the result queue reads follows the pins only while a frame is held, so the wide port
  // multiplexers behind it stand still while every port sends idle frames.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      capture_entry_port <= '0;
    end else if (frames_held) begin
      capture_entry_port <= phy_pull_port;
    end
  end

  // capture
  always_ff @(posedge clk_core) begin
    if (core_reset || core_stop) begin
      capture_valid <= 1'b0;
      start_valid <= 1'b0;
    end else begin
      capture_valid <= phy_pull_valid;
      start_valid <= phy_frame_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    capture_port <= phy_pull_port;
    start_port <= phy_frame_port;
    start_words <= phy_frame_words;
  end

  // first word of a frame: every port compares the pins against its own limits
  always_ff @(posedge clk_core) begin
    for (int port = 0; port < 16; port++) begin
      start_fits[port] <= phy_frame_words >= fit_words[port];
      start_gap[port] <= phy_frame_words == gap_words[port];
      start_short[port] <= phy_frame_words == {3'd0, quarter_words[port]} && short_kind[port];
      start_shorter[port] <= phy_frame_words == {3'd0, quarter_words[port]} && shorter_kind[port];
    end
    start_planned <= plan_ok;
  end

  // words left
  always_comb begin
    for (int port = 0; port < 16; port++) begin
      pull_hit[port] = capture_valid && capture_port == port[3:0];
      start_hit[port] = start_valid && start_port == port[3:0];
    end
  end

  always_ff @(posedge clk_core) begin
    for (int port = 0; port < 16; port++) begin
      if (core_reset) begin
        words_left[port] <= '0;
      end else if (start_hit[port]) begin
        words_left[port] <= start_words - {13'd0, pull_hit[port]};
      end else if (pull_hit[port] && words_left[port] != '0) begin
        words_left[port] <= words_left[port] - 14'd1;
      end
    end
  end

  // protocol errors
  always_ff @(posedge clk_core) begin
    for (int port = 0; port < 16; port++) begin
      if (core_reset) begin
        frame_error_set[port] <= 1'b0;
      end else begin
        frame_error_set[port] <= (start_hit[port] && words_left[port] != '0)
                              || (pull_hit[port] && !start_hit[port] && words_left[port] == '0);
      end
    end
  end

endmodule
