// Cuero-RDO AXI4-Lite registers
module rdo_axi_regs
  import rdo_pkg::*;
(
  input  logic                aclk,
  input  logic                aresetn,

  // AXI4-Lite slave
  input  logic                s_axi_awvalid,
  output logic                s_axi_awready,
  input  logic [11:0]         s_axi_awaddr,
  input  logic                s_axi_wvalid,
  output logic                s_axi_wready,
  input  logic [31:0]         s_axi_wdata,
  input  logic [3:0]          s_axi_wstrb,
  output logic                s_axi_bvalid,
  input  logic                s_axi_bready,
  output logic [1:0]          s_axi_bresp,
  input  logic                s_axi_arvalid,
  output logic                s_axi_arready,
  input  logic [11:0]         s_axi_araddr,
  output logic                s_axi_rvalid,
  input  logic                s_axi_rready,
  output logic [31:0]         s_axi_rdata,
  output logic [1:0]          s_axi_rresp,

  // Core side, all from or to clk registers
  output logic                enable,
  output logic [7:0]          status_clear,
  input  logic [7:0]          status,
  output logic                init_request,
  output logic [1:0]          init_set,
  output logic [CTX_BITS-1:0] init_word,
  input  logic                init_ack,
  input  logic                init_busy,
  input  logic                core_rst_n,
  input  logic [3:0]          rounds_undecided,
  input  logic [1:0]          rounds_current,
  input  logic [2:0]          rounds_ops,
  input  logic [31:0]         rates_count,
  input  logic [31:0]         commits_count
);

  localparam logic [31:0] ID_VALUE = 32'h52444F01;
  localparam logic [31:0] INIT_WORD_RESET = 32'h80080000;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(ORDER_DEPTH), 8'(ENGINES), 8'(LANES * ENGINES)};

  localparam logic [10:0] ADDR_ID = 11'h000;
  localparam logic [10:0] ADDR_CTRL = 11'h001;
  localparam logic [10:0] ADDR_CONFIG = 11'h002;
  localparam logic [10:0] ADDR_STATUS = 11'h003;
  localparam logic [10:0] ADDR_INIT_WORD = 11'h004;
  localparam logic [10:0] ADDR_INIT_CMD = 11'h005;
  localparam logic [10:0] ADDR_ROUNDS = 11'h006;
  localparam logic [10:0] ADDR_RATES = 11'h008;
  localparam logic [10:0] ADDR_COMMITS = 11'h009;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // Registers
  logic                ctrl_enable;
  logic [CTX_BITS-1:0] init_word_q;
  logic                init_refused;
  logic                init_request_q;
  logic [1:0]          init_set_q;
  logic [CTX_BITS-1:0] init_command_word;
  logic [7:0]          status_clear_q;

  // Write channel
  logic        write_ready;
  logic        write_fire;
  logic [10:0] write_word;
  logic        write_any;
  logic        init_blocked;
  logic        init_write;
  logic        init_refuse;
  logic [1:0]  write_resp;
  logic        bvalid_q;
  logic [1:0]  bresp_q;

  always_comb begin
    write_fire = write_ready & s_axi_awvalid & s_axi_wvalid;
    write_word = {s_axi_awaddr[1:0] != 2'd0, s_axi_awaddr[11:2]};
    write_any = s_axi_wstrb != 4'd0;
    init_blocked = init_request_q | init_ack | init_busy | ~core_rst_n;
    init_write = write_fire & (write_word == ADDR_INIT_CMD) & write_any & ~init_blocked;
    init_refuse = write_fire & (write_word == ADDR_INIT_CMD) & write_any & init_blocked;
    case (write_word)
      ADDR_CTRL, ADDR_STATUS, ADDR_INIT_WORD: write_resp = OKAY;
      ADDR_INIT_CMD: write_resp = init_refuse ? SLVERR : OKAY;
      ADDR_ID, ADDR_CONFIG, ADDR_ROUNDS, ADDR_RATES, ADDR_COMMITS: write_resp = SLVERR;
      default: write_resp = DECERR;
    endcase
  end

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      write_ready <= 1'b0;
      bvalid_q <= 1'b0;
    end else begin
      write_ready <= ~write_ready & s_axi_awvalid & s_axi_wvalid & ~bvalid_q;
      if (write_fire) begin
        bvalid_q <= 1'b1;
      end else if (s_axi_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (write_fire) begin
      bresp_q <= write_resp;
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = bresp_q;

  // Register writes
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      ctrl_enable <= 1'b0;
      init_word_q <= INIT_WORD_RESET;
      init_refused <= 1'b0;
      init_request_q <= 1'b0;
      init_set_q <= '0;
      status_clear_q <= '0;
    end else begin
      if (write_fire && write_word == ADDR_CTRL && s_axi_wstrb[0]) begin
        ctrl_enable <= s_axi_wdata[0];
      end
      if (write_fire && write_word == ADDR_INIT_WORD) begin
        for (int b = 0; b < 4; b++) begin
          if (s_axi_wstrb[b]) begin
            init_word_q[8*b +: 8] <= s_axi_wdata[8*b +: 8];
          end
        end
      end
      if (write_fire && write_word == ADDR_STATUS && write_any) begin
        status_clear_q <= s_axi_wdata[7:0];
        init_refused <= (init_refused & ~s_axi_wdata[8]) | init_refuse;
      end else begin
        status_clear_q <= '0;
        init_refused <= init_refused | init_refuse;
      end
      if (init_write) begin
        init_request_q <= 1'b1;
        init_set_q <= s_axi_wdata[1:0];
      end else if (init_ack || !core_rst_n) begin
        init_request_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (init_write) begin
      init_command_word <= init_word_q;
    end
  end

  assign enable = ctrl_enable;
  assign status_clear = status_clear_q;
  assign init_request = init_request_q;
  assign init_set = init_set_q;
  assign init_word = init_command_word;

  // Read channel
  logic        read_ready;
  logic        read_fire;
  logic [10:0] read_word;
  logic [31:0] read_value;
  logic [1:0]  read_resp;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;

  always_comb begin
    read_fire = read_ready & s_axi_arvalid;
    read_word = {s_axi_araddr[1:0] != 2'd0, s_axi_araddr[11:2]};
    read_resp = OKAY;
    case (read_word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {31'd0, ctrl_enable};
      ADDR_CONFIG: read_value = CONFIG_VALUE;
      ADDR_STATUS: read_value = {23'd0, init_refused, status};
      ADDR_INIT_WORD: read_value = init_word_q;
      ADDR_INIT_CMD: read_value = {init_request_q | init_ack | init_busy, ~core_rst_n, 28'd0, init_set_q};
      ADDR_ROUNDS: read_value = {21'd0, rounds_ops, 2'd0, rounds_current, rounds_undecided};
      ADDR_RATES: read_value = rates_count;
      ADDR_COMMITS: read_value = commits_count;
      default: begin
        read_value = '0;
        read_resp = DECERR;
      end
    endcase
  end

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      read_ready <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      read_ready <= ~read_ready & s_axi_arvalid & ~rvalid_q;
      if (read_fire) begin
        rvalid_q <= 1'b1;
      end else if (s_axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (read_fire) begin
      rdata_q <= read_value;
      rresp_q <= read_resp;
    end
  end

  assign s_axi_arready = read_ready;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rdata = rdata_q;
  assign s_axi_rresp = rresp_q;

endmodule
