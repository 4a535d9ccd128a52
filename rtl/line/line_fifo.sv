module line_fifo (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic [7:0][40:0] entries,
  input  logic [2:0]       write_gray,
  input  logic             line_ready,
  output logic             core_request,
  output logic             clear,
  output logic             line_down,
  output logic             entry_valid,
  output logic [40:0]      entry
);

  logic [3:0] wake_count;
  logic ready_seen;
  logic running;
  logic running_last;
  logic down_held;
  logic [2:0] write_seen;
  logic [2:0] read_pointer;
  logic [2:0] read_gray;
  logic [2:0] next_pointer;
  logic pop;
  logic entry_clk;

  // keep the request low for 16 cycles after reset so that the line side
  // sees it drop and clears its write pointer, even after a short core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake_count <= '0;
      core_request <= 1'b0;
    end else if (!core_request) begin
      wake_count <= wake_count + 4'd1;
      core_request <= wake_count == 4'd15;
    end
  end

  vcatrx_sync #(
    .WIDTH(1)
  ) u_ready_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(line_ready),
    .q(ready_seen)
  );

  vcatrx_sync #(
    .WIDTH(3)
  ) u_pointer_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(write_gray),
    .q(write_seen)
  );

  assign running = core_request & ready_seen;
  assign pop = running & (write_seen != read_gray);
  assign next_pointer = read_pointer + 3'd1;

  // read pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (!running) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_pointer <= next_pointer;
      read_gray <= next_pointer ^ (next_pointer >> 1);
    end
  end

  // a line reset seen here restarts frame tracking once; a core reset
  // needs no clear because it resets the trackers itself
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_last <= 1'b0;
    end else begin
      running_last <= running;
    end
  end

  assign clear = running_last & ~running;

  // line reset in force, from the clear until the line side runs again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      down_held <= 1'b0;
    end else if (clear) begin
      down_held <= 1'b1;
    end else if (running) begin
      down_held <= 1'b0;
    end
  end

  assign line_down = clear | down_held;

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= pop;
    end
  end

  vcatrx_clock_gate u_entry_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_mode),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
    end else begin
      entry <= entries[read_pointer];
    end
  end

endmodule
