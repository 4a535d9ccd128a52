module reg_hub
  import vcatrx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          access_valid,
  input  logic                          access_write,
  input  logic [15:0]                   access_addr,
  input  logic [31:0]                   access_wdata,
  output logic                          access_done,
  output logic [31:0]                   access_rdata,
  output logic                          hub_busy,

  output logic [PARTITIONS-1:0]         cfg_valid,
  output logic                          cfg_write,
  output logic [9:0]                    cfg_addr,
  output logic [31:0]                   cfg_wdata,
  input  logic [PARTITIONS-1:0]         cfg_ack,
  input  logic [PARTITIONS-1:0][31:0]   cfg_rdata,

  output logic                          enable,
  output logic [15:0]                   max_frame,
  output logic                          irq_level,

  input  logic [1:0]                    group_state,
  input  logic                          all_locked,
  input  logic                          map_ok,
  input  logic [PARTITIONS-1:0]         stat_alarm,
  input  logic                          event_sq_fault,
  input  logic                          event_delay,
  input  logic                          event_overrun,
  input  logic                          event_stop,
  input  logic [1:0]                    count_good,
  input  logic [1:0]                    count_fcs_error,
  input  logic [2:0]                    count_aborted,
  input  logic [2:0]                    count_runt,
  input  logic [1:0]                    count_oversize,
  input  logic [31:0]                   octets_good,
  output logic                          octets_clear
);

  localparam logic [31:0] ID_VALUE = 32'h5643_0002;
  localparam int COUNTERS = 6;

  // access capture
  logic        pending;
  logic        write;
  logic [15:0] address;
  logic [31:0] wdata;
  logic        waiting;
  logic [1:0]  target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      write <= 1'b0;
      address <= '0;
      wdata <= '0;
    end else begin
      pending <= access_valid;
      if (access_valid) begin
        write <= access_write;
        address <= access_addr;
        wdata <= access_wdata;
      end
    end
  end

  assign hub_busy = pending || waiting;

  // decode
  logic       top_space;
  logic       line_space;
  logic [3:0] top_index;

  assign top_space = address[15:6] == 10'd0;
  assign line_space = address[15:12] == 4'h1;
  assign top_index = address[5:2];

  logic top_write;
  assign top_write = pending && write && top_space;

  // control registers
  logic [4:1] alarm;
  logic [4:0] irq_enable;
  logic [4:0] alarm_view;

  assign alarm_view = {alarm, |stat_alarm};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      max_frame <= 16'd1600;
      irq_enable <= '0;
      alarm <= '0;
      irq_level <= 1'b0;
    end else begin
      if (top_write && top_index == 4'd1) begin
        enable <= wdata[0];
      end
      if (top_write && top_index == 4'd4) begin
        irq_enable <= wdata[4:0];
      end
      if (top_write && top_index == 4'd5) begin
        max_frame <= wdata[15:0];
      end
      alarm <= (alarm & ~(top_write && top_index == 4'd3 ? wdata[4:1] : 4'd0))
                  | {event_stop, event_overrun, event_delay, event_sq_fault};
      irq_level <= |(alarm_view & irq_enable);
    end
  end

  // frame and stop counters
  // the increments arrive late in the cycle from the FCS check, so they are
  // registered before the adders. A clearing write and an increment in the
  // same cycle leave the increment.
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][2:0]  increment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment[0] <= {1'b0, count_good};
      increment[1] <= {1'b0, count_fcs_error};
      increment[2] <= count_aborted;
      increment[3] <= count_runt;
      increment[4] <= {1'b0, count_oversize};
      increment[5] <= {2'b00, event_stop};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (top_write && top_index == 4'(8 + i)) begin
          counter[i] <= {29'd0, increment[i]};
        end else begin
          counter[i] <= counter[i] + {29'd0, increment[i]};
        end
      end
    end
  end

  // octet count clear
  assign octets_clear = top_write && top_index == 4'd14;

  // read data
  logic [31:0] top_rdata;

  always_comb begin
    top_rdata = '0;
    case (top_index)
      4'd0:  top_rdata = ID_VALUE;
      4'd1:  top_rdata = {31'd0, enable};
      4'd2:  top_rdata = {20'd0, 4'(STAGE_DEPTH), 2'b00, map_ok, all_locked, 2'b00, group_state};
      4'd3:  top_rdata = {27'd0, alarm_view};
      4'd4:  top_rdata = {27'd0, irq_enable};
      4'd5:  top_rdata = {16'd0, max_frame};
      4'd8:  top_rdata = counter[0];
      4'd9:  top_rdata = counter[1];
      4'd10: top_rdata = counter[2];
      4'd11: top_rdata = counter[3];
      4'd12: top_rdata = counter[4];
      4'd13: top_rdata = counter[5];
      4'd14: top_rdata = octets_good;
      default: top_rdata = '0;
    endcase
  end

  // partition bus
  // the partition answers exactly two cycles after cfg_valid, and the access
  // completes on its cfg_ack.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      waiting <= 1'b0;
      target <= '0;
      access_done <= 1'b0;
      access_rdata <= '0;
    end else begin
      cfg_valid <= '0;
      access_done <= 1'b0;
      if (pending && line_space) begin
        cfg_valid[address[11:10]] <= 1'b1;
        cfg_write <= write;
        cfg_addr <= address[9:0];
        cfg_wdata <= wdata;
        target <= address[11:10];
        waiting <= 1'b1;
      end else if (pending) begin
        access_done <= 1'b1;
        access_rdata <= write || !top_space ? 32'd0 : top_rdata;
      end else if (waiting && cfg_ack[target]) begin
        waiting <= 1'b0;
        access_done <= 1'b1;
        access_rdata <= write ? 32'd0 : cfg_rdata[target];
      end
    end
  end

endmodule
