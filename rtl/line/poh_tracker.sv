module poh_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [40:0] in_entry,
  output logic        out_valid,
  output logic [1:0]  out_phase,
  output logic [31:0] out_data,
  output logic [3:0]  out_h4,
  output logic [3:0]  out_payload
);

  import vcatrx_pkg::*;

  logic [31:0] data;
  logic [3:0] spe;
  logic [3:0] j1;
  logic c1;
  logic [1:0] phase_count;
  logic [1:0] phase;
  logic framed;
  logic counting;

  logic [8:0] column [16];
  logic [3:0] row [16];
  logic tracking [16];

  logic [3:0] h4;
  logic [3:0] payload;
  logic [3:0] update;
  logic [15:0] step;
  logic [8:0] next_column [4];
  logic [3:0] next_row [4];
  logic next_tracking [4];

  assign {c1, j1, spe, data} = in_entry;
  assign phase = c1 ? 2'd0 : phase_count;

  // lanes map to members only from the first frame marker on
  assign counting = in_valid & (framed | c1);

  // lane slice j serves members j, j+4, j+8 and j+12 in phases 0 to 3
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [3:0] member;
    logic [8:0] this_column;
    logic [3:0] this_row;
    logic counted;
    logic last_column;

    assign member = {phase, 2'(lane)};
    assign this_column = column[member];
    assign this_row = row[member];
    assign counted = spe[lane] & ~j1[lane] & tracking[member];
    assign last_column = this_column == 9'(VC4_COLUMNS - 1);

    assign h4[lane] = counted & (this_column == 9'd0) & (this_row == 4'(H4_ROW));
    assign payload[lane] = counted & (this_column != 9'd0);
    assign update[lane] = counting & spe[lane] & (j1[lane] | tracking[member]);

    // a VC-4 that runs past its last byte without a J1 stops counting
    always_comb begin
      if (j1[lane]) begin
        next_column[lane] = 9'd1;
        next_row[lane] = 4'd0;
        next_tracking[lane] = 1'b1;
      end else if (last_column) begin
        next_column[lane] = 9'd0;
        next_row[lane] = this_row + 4'd1;
        next_tracking[lane] = this_row != 4'(VC4_ROWS - 1);
      end else begin
        next_column[lane] = this_column + 9'd1;
        next_row[lane] = this_row;
        next_tracking[lane] = 1'b1;
      end
    end
  end

  // member byte counters, column and row behind a clock gate per member
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 16; m++) begin
        tracking[m] <= 1'b0;
      end
    end else begin
      for (int m = 0; m < 16; m++) begin
        if (clear) begin
          tracking[m] <= 1'b0;
        end else if (step[m]) begin
          tracking[m] <= next_tracking[m % 4];
        end
      end
    end
  end

  for (genvar m = 0; m < 16; m++) begin : g_member
    logic count_clk;
    logic [8:0] column_count;
    logic [3:0] row_count;

    assign step[m] = update[m % 4] & (phase == 2'(m / 4));

    vcatrx_clock_gate u_gate (
      .clk(clk),
      .enable(step[m] & ~clear),
      .test_enable(scan_mode),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        column_count <= '0;
        row_count <= '0;
      end else begin
        column_count <= next_column[m % 4];
        row_count <= next_row[m % 4];
      end
    end

    assign column[m] = column_count;
    assign row[m] = row_count;
  end

  // phase of the next entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_count <= '0;
      framed <= 1'b0;
    end else if (clear) begin
      phase_count <= '0;
      framed <= 1'b0;
    end else if (in_valid) begin
      phase_count <= phase + 2'd1;
      framed <= framed | c1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_phase <= '0;
      out_data <= '0;
      out_h4 <= '0;
      out_payload <= '0;
    end else begin
      out_valid <= counting & ~clear;
      out_phase <= phase;
      out_data <= data;
      out_h4 <= h4;
      out_payload <= payload;
    end
  end

endmodule
