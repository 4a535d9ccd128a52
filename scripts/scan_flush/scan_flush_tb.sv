`timescale 1ns/10ps

module scan_flush_tb;

  `include "chains.svh"

  localparam real PERIOD_NS = 40.0;
  localparam int MARGIN = 64;

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  localparam int PATTERN_LENGTH = longest_chain() + MARGIN;
  localparam int CYCLES = PATTERN_LENGTH + longest_chain();

  // tester
  logic tester_clock = 1'b0;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire [CHAIN_COUNT-1:0] scan_out;

  always #(PERIOD_NS / 2) tester_clock = ~tester_clock;

  vcatrx dut (
    .core_clk      (tester_clock),
    .core_rst_n    (1'b1),
    .line_clk      (tester_clock),
    .line_rst_n    (1'b1),
    .reg_clk       (tester_clock),
    .reg_rst_n     (1'b1),
    .drop0_data    (32'd0),
    .drop0_spe     (4'd0),
    .drop0_j1      (4'd0),
    .drop0_c1      (1'b0),
    .drop1_data    (32'd0),
    .drop1_spe     (4'd0),
    .drop1_j1      (4'd0),
    .drop1_c1      (1'b0),
    .drop2_data    (32'd0),
    .drop2_spe     (4'd0),
    .drop2_j1      (4'd0),
    .drop2_c1      (1'b0),
    .drop3_data    (32'd0),
    .drop3_spe     (4'd0),
    .drop3_j1      (4'd0),
    .drop3_c1      (1'b0),
    .m_axis_tdata  (),
    .m_axis_tkeep  (),
    .m_axis_tlast  (),
    .m_axis_tuser  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (16'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (),
    .reg_rdata     (),
    .reg_irq       (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Each chain gets its own pseudo-random sequence, so two swapped chains of equal length are
  // told apart. The second half is the complement of the first, so every position of a chain
  // carries both values.
  bit pattern [CHAIN_COUNT][PATTERN_LENGTH];

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic logic [31:0] state = 32'h1d87_2b41 ^ (32'h0101_0101 * (chain + 1));
      for (int index = 0; index < PATTERN_LENGTH / 2; index++) begin
        pattern[chain][index] = state[0];
        state = state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
      end
      for (int index = PATTERN_LENGTH / 2; index < PATTERN_LENGTH; index++) begin
        pattern[chain][index] = !pattern[chain][index - PATTERN_LENGTH / 2];
      end
    end
  end

  // shift and compare
  int mismatches [CHAIN_COUNT];
  int unknowns [CHAIN_COUNT];
  int first_error [CHAIN_COUNT];
  int early [CHAIN_COUNT];

  initial begin
    automatic int failed = 0;

    foreach (mismatches[chain]) begin
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_error[chain] = -1;
      early[chain] = 0;
    end
    $display("scan flush: %0d chains, pattern of %0d bits, %0d cycles of %.1f ns",
             CHAIN_COUNT, PATTERN_LENGTH, CYCLES, PERIOD_NS);

    // Inputs change and outputs are sampled in the low phase, a quarter period before the
    // rising edge, so nothing here races the clock tree.
    #(PERIOD_NS / 4);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        automatic int index = cycle - CHAIN_LENGTH[chain];

        // Every flop starts unknown and is never reset, so a known value before the first
        // pattern bit means the chain is shorter than traced.
        if (index < 0 && !$isunknown(scan_out[chain])) begin
          early[chain]++;
        end
        if (index >= 0 && index < PATTERN_LENGTH) begin
          automatic logic expected = pattern[chain][index] ^ CHAIN_INVERTS[chain];
          if (scan_out[chain] !== expected) begin
            if ($isunknown(scan_out[chain])) begin
              unknowns[chain]++;
            end else begin
              mismatches[chain]++;
            end
            if (first_error[chain] < 0) begin
              first_error[chain] = cycle;
            end
          end
        end

        scan_in[chain] = cycle < PATTERN_LENGTH ? pattern[chain][cycle] : 1'b0;
      end
      #(PERIOD_NS);
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (mismatches[chain] == 0 && unknowns[chain] == 0 && early[chain] == 0) begin
        $display("chain %0d: length %0d, %0d bits back after %0d cycles, pass",
                 chain, CHAIN_LENGTH[chain], PATTERN_LENGTH, CHAIN_LENGTH[chain]);
      end else begin
        $display("FAIL: chain %0d: length %0d, %0d wrong and %0d unknown of %0d bits, first at cycle %0d, %0d known early",
                 chain, CHAIN_LENGTH[chain], mismatches[chain], unknowns[chain], PATTERN_LENGTH,
                 first_error[chain], early[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $error("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAIN_COUNT);
    end
    $finish;
  end

endmodule
