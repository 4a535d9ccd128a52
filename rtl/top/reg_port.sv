module reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        hub_busy
);

  // reg_clk side
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_RETRY,
    PORT_DONE
  } port_state_t;

  port_state_t port_state;
  logic        request_in;
  logic        launch;
  logic        write_in;
  logic [15:0] address_in;
  logic [31:0] wdata_in;
  logic        request_level;
  logic        ack_level;
  logic        ack_seen;
  logic        core_alive;
  logic [31:0] core_rdata;

  vcatrx_sync #(.WIDTH(2)) u_sync_to_reg (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     ({ack_level, core_rst_n}),
    .q     ({ack_seen, core_alive})
  );

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_in <= 1'b0;
    end else begin
      request_in <= reg_req;
    end
  end

  assign launch = (port_state == PORT_IDLE) && request_in && core_alive && !ack_seen;

  // access words
  // They have no reset and load only when a request is launched, so a reset
  // of either side never shows the core side a partly cleared word while it
  // may still see the request level.
  always_ff @(posedge reg_clk) begin
    if (launch) begin
      write_in <= reg_we;
      address_in <= reg_addr;
      wdata_in <= reg_wdata;
    end
  end

  // a core reset during an access drops the request and raises it again once
  // the core side is back, so the access acts after that reset.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      port_state <= PORT_IDLE;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (launch) begin
            request_level <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (!core_alive) begin
            request_level <= 1'b0;
            port_state <= PORT_RETRY;
          end else if (ack_seen) begin
            request_level <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= core_rdata;
            port_state <= PORT_DONE;
          end
        end
        PORT_RETRY: begin
          if (core_alive && !ack_seen) begin
            request_level <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        default: begin
          if (!request_in && !ack_seen) begin
            reg_ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // core_clk side
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic        request_seen;
  logic        reg_alive;

  vcatrx_sync #(.WIDTH(2)) u_sync_to_core (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({request_level, reg_rst_n}),
    .q     ({request_seen, reg_alive})
  );

  // address and data stay stable while the request level is high
  assign access_write = write_in;
  assign access_addr = address_in;
  assign access_wdata = wdata_in;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      access_valid <= 1'b0;
      ack_level <= 1'b0;
    end else if (!reg_alive) begin
      core_state <= CORE_IDLE;
      access_valid <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_seen && !hub_busy) begin
            access_valid <= 1'b1;
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (access_done) begin
            ack_level <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        default: begin
          if (!request_seen) begin
            ack_level <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // read data
  // It has no reset: a core reset just before the reg_clk side takes it, too
  // late for the synchronizer to show, leaves the value of the access.
  always_ff @(posedge core_clk) begin
    if (reg_alive && core_state == CORE_BUSY && access_done) begin
      core_rdata <= access_rdata;
    end
  end

endmodule
