module line_capture (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic [31:0]      drop_data,
  input  logic [3:0]       drop_spe,
  input  logic [3:0]       drop_j1,
  input  logic             drop_c1,
  input  logic             core_request,
  output logic             line_ready,
  output logic [2:0]       write_gray,
  output logic [7:0][40:0] entries
);

  logic [40:0] captured;
  logic [2:0] write_pointer;
  logic [2:0] next_pointer;

  // input registers at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
    end else begin
      captured <= {drop_c1, drop_j1, drop_spe, drop_data};
    end
  end

  // the core side asks for the pointers to run; the echo tells it the write
  // pointer has been cleared since its own reset
  vcatrx_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_request),
    .q(line_ready)
  );

  assign next_pointer = write_pointer + 3'd1;

  // every line cycle is written, because the core side reads at 4/3 of the
  // line rate and is held in step with this side's reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (!line_ready) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= next_pointer;
      write_gray <= next_pointer ^ (next_pointer >> 1);
    end
  end

  // entries need no reset, each has its own clock gate
  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic entry_clk;
    logic [40:0] stored;

    vcatrx_clock_gate u_gate (
      .clk(clk),
      .enable(line_ready & (write_pointer == 3'(index))),
      .test_enable(scan_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= captured;
    end

    assign entries[index] = stored;
  end

endmodule
