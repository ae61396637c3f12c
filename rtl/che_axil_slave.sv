module che_axil_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic [12:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [12:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        access_valid,
  output logic        access_write,
  output logic [12:2] access_addr,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_wstrb,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    TAKE_WRITE,
    TAKE_READ,
    ACCESS,
    RESPOND
  } state_t;

  state_t state;
  logic   core_seen;

  // core_ready is sampled on axil_clk first, so that the ready outputs start at an
  // axil_clk register and keep the whole port budget
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_seen <= 1'b0;
    end else begin
      core_seen <= core_ready;
    end
  end

  // the address and data are taken one cycle after valid is seen, and only
  // while the core is out of reset
  assign s_axil_awready = (state == TAKE_WRITE) & core_seen;
  assign s_axil_wready = s_axil_awready;
  assign s_axil_arready = (state == TAKE_READ) & core_seen;

  // response from the register bank's held registers
  assign s_axil_rdata = access_rdata;
  assign s_axil_rresp = {access_error, 1'b0};
  assign s_axil_bresp = {access_error, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_addr <= 11'd0;
      access_wdata <= 32'd0;
      access_wstrb <= 4'd0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (core_seen && s_axil_awvalid && s_axil_wvalid) begin
            state <= TAKE_WRITE;
          end else if (core_seen && s_axil_arvalid) begin
            state <= TAKE_READ;
          end
        end
        TAKE_WRITE: begin
          if (core_seen) begin
            state <= ACCESS;
            access_valid <= 1'b1;
            access_write <= 1'b1;
            access_addr <= s_axil_awaddr[12:2];
            access_wdata <= s_axil_wdata;
            access_wstrb <= s_axil_wstrb;
          end else begin
            state <= IDLE;
          end
        end
        TAKE_READ: begin
          if (core_seen) begin
            state <= ACCESS;
            access_valid <= 1'b1;
            access_write <= 1'b0;
            access_addr <= s_axil_araddr[12:2];
          end else begin
            state <= IDLE;
          end
        end
        ACCESS: begin
          if (access_done) begin
            state <= RESPOND;
            s_axil_bvalid <= access_write;
            s_axil_rvalid <= ~access_write;
          end
        end
        default: begin
          if (s_axil_bready && s_axil_bvalid) begin
            state <= IDLE;
            s_axil_bvalid <= 1'b0;
          end
          if (s_axil_rready && s_axil_rvalid) begin
            state <= IDLE;
            s_axil_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
