module line_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,
  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [9:0]        cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_ack,
  output logic [31:0]       cfg_rdata,
  input  logic [15:0]       member_locked,
  input  logic [15:0]       member_valid,
  input  logic [15:0][11:0] member_mfi,
  input  logic [15:0][7:0]  member_sq,
  input  logic [15:0][23:0] member_position,
  input  logic [15:0]       lom_event,
  input  logic              line_down,
  output logic [15:0]       lom,
  output logic              preset_valid,
  output logic [3:0]        preset_member,
  output logic [11:0]       preset_mfi,
  output logic [7:0]        preset_sq
);

  logic access;
  logic write;
  logic [9:2] address;
  logic [19:0] wdata;
  logic apply;
  logic [19:0] preset_value [16];
  logic [3:0] member;
  logic member_space;
  logic line_alarm;
  logic [15:0] alarm_clear;
  logic preset_store;
  logic [31:0] read_value;

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
      write <= 1'b0;
      address <= '0;
      wdata <= '0;
      apply <= 1'b0;
    end else begin
      access <= cfg_valid;
      write <= cfg_write;
      address <= cfg_addr[9:2];
      wdata <= cfg_wdata[19:0];
      apply <= cfg_wdata[31];
    end
  end

  // decode
  assign member = address[7:4];
  assign member_space = address[9:8] == 2'b00;
  assign line_alarm = address[9:2] == 8'h40;
  assign preset_store = access & write & member_space & (address[3:2] == 2'd2);

  // a preset under the line reset is stored but not applied
  assign preset_valid = preset_store & apply & ~line_down;
  assign preset_member = member;
  assign preset_mfi = wdata[11:0];
  assign preset_sq = wdata[19:12];

  for (genvar m = 0; m < 16; m++) begin : g_clear
    assign alarm_clear[m] = access & write & member_space & (member == 4'(m)) & (address[3:2] == 2'd1) & wdata[0];
  end

  // an alarm event wins over a clearing write in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lom <= '0;
    end else begin
      lom <= lom_event | (lom & ~alarm_clear);
    end
  end

  // stored preset fields, a clock gate per member
  for (genvar m = 0; m < 16; m++) begin : g_preset
    logic preset_clk;
    logic [19:0] stored;

    vcatrx_clock_gate u_gate (
      .clk(clk),
      .enable(preset_store & (member == 4'(m))),
      .test_enable(scan_mode),
      .gated_clk(preset_clk)
    );

    always_ff @(posedge preset_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= wdata[19:0];
      end
    end

    assign preset_value[m] = stored;
  end

  always_comb begin
    read_value = '0;
    if (member_space) begin
      case (address[3:2])
        2'd0: read_value = {8'd0, member_sq[member], member_mfi[member], 3'd0, member_locked[member] & member_valid[member]};
        2'd1: read_value = {31'd0, lom[member]};
        2'd2: read_value = {12'd0, preset_value[member]};
        default: read_value = {8'd0, member_position[member]};
      endcase
    end else if (line_alarm) begin
      read_value = {16'd0, lom};
    end
  end

  // output registers, two cycles after cfg_valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= access;
      cfg_rdata <= (access & ~write) ? read_value : 32'd0;
    end
  end

endmodule
