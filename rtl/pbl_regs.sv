// Partition register file in the sample domain.
module pbl_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [2:0]      node_id,
  // ring node handshake
  input  logic            reg_req,
  input  logic [7:0]      reg_addr,
  input  logic            reg_write,
  input  logic [31:0]     reg_wdata,
  output logic            reg_ack,
  output logic [31:0]     reg_rdata,
  // configuration
  output logic            det_en,
  output logic [15:0]     t_low,
  output logic [15:0]     t_high,
  output logic [17:0]     t_modes,
  output logic [2:0]      modes_edge,
  output logic [6:0]      tol,
  output logic [8:0]      guard,
  output logic [7:0][9:0] ext,
  // counter increments
  input  logic            ppl_ovf_inc,
  input  logic [1:0]      win_full_inc,    // local and partner list
  input  logic [1:0]      win_cut_inc,
  input  logic            pulse_inc,
  input  logic            modes_inc
);

  localparam logic [31:0] IdBase   = 32'h5042_4C00;
  localparam logic [6:0]  TolMax   = 7'd74;
  localparam logic [8:0]  GuardMax = 9'd287;
  localparam logic [9:0]  ExtMax   = 10'd736;

  localparam logic [7:0] AddrId        = 8'h00;
  localparam logic [7:0] AddrCtrl      = 8'h01;
  localparam logic [7:0] AddrTLow      = 8'h02;
  localparam logic [7:0] AddrTHigh     = 8'h03;
  localparam logic [7:0] AddrTModes    = 8'h04;
  localparam logic [7:0] AddrTol       = 8'h05;
  localparam logic [7:0] AddrGuard     = 8'h06;
  localparam logic [7:0] AddrModesEdge = 8'h07;
  localparam logic [7:0] AddrPplOvf    = 8'h10;
  localparam logic [7:0] AddrWinFull   = 8'h11;
  localparam logic [7:0] AddrWinCut    = 8'h12;
  localparam logic [7:0] AddrPulseCnt  = 8'h13;
  localparam logic [7:0] AddrModesCnt  = 8'h14;

  // HANDSHAKE

  logic        access;
  logic [31:0] read_value;

  pbl_regif u_regif (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .request   (reg_req),
    .read_value(read_value),
    .access    (access),
    .ack       (reg_ack),
    .read_data (reg_rdata)
  );

  logic write_access;

  assign write_access = access && reg_write;

  // CONFIGURATION

  localparam logic [7:0][9:0] ExtReset = {10'd736, 10'd575, 10'd460, 10'd345,
                                          10'd230, 10'd173, 10'd115, 10'd58};

  // The gates take only the synchronized access. The address and write bit
  // come from the ring domain, so their decode stays with the registers and
  // never reaches a gate's enable.
  logic config_clk;

  pbl_cg u_cg_config (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (access),
    .test_en(scan_en),
    .gclk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      det_en     <= 1'b1;
      t_low      <= 16'd200;
      t_high     <= 16'd4000;
      t_modes    <= 18'd1000;
      modes_edge <= 3'd4;
      tol        <= 7'd57;
      guard      <= 9'd115;
      ext        <= ExtReset;
    end else if (reg_write) begin
      case (reg_addr)
        AddrCtrl:      det_en     <= reg_wdata[0];
        AddrTLow:      t_low      <= reg_wdata[15:0];
        AddrTHigh:     t_high     <= reg_wdata[15:0];
        AddrTModes:    t_modes    <= reg_wdata[17:0];
        AddrModesEdge: modes_edge <= reg_wdata[2:0];
        // Values above the limit are stored as the limit.
        AddrTol:       tol        <= reg_wdata > 32'(TolMax) ? TolMax : reg_wdata[6:0];
        AddrGuard:     guard      <= reg_wdata > 32'(GuardMax) ? GuardMax : reg_wdata[8:0];
        default: begin
          if (reg_addr[7:3] == 5'b00001) begin
            ext[reg_addr[2:0]] <= reg_wdata > 32'(ExtMax) ? ExtMax : reg_wdata[9:0];
          end
        end
      endcase
    end
  end

  // COUNTERS

  // A ring write clears a counter and wins over an increment at the same edge.
  // The gate opens at every access, so the clear decode stays off its enable.
  logic [4:0]       count_clear;
  logic [4:0][1:0]  count_inc;
  logic [4:0][15:0] count;

  assign count_inc[0] = {1'b0, ppl_ovf_inc};
  assign count_inc[1] = win_full_inc;
  assign count_inc[2] = win_cut_inc;
  assign count_inc[3] = {1'b0, pulse_inc};
  assign count_inc[4] = {1'b0, modes_inc};

  for (genvar index = 0; index < 5; index++) begin : gen_count
    logic [16:0] sum;
    logic        count_clk;

    assign count_clear[index] = write_access && reg_addr == AddrPplOvf + 8'(index);
    assign sum = {1'b0, count[index]} + {15'b0, count_inc[index]};

    pbl_cg u_cg_count (
      .clk    (clk),
      .rst_n  (rst_n),
      .en     (access || count_inc[index] != 2'b00),
      .test_en(scan_en),
      .gclk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count[index] <= '0;
      end else if (count_clear[index]) begin
        count[index] <= '0;
      end else begin
        count[index] <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end
  end

  // READ MULTIPLEXER

  always_comb begin
    read_value = '0;
    case (reg_addr)
      AddrId:        read_value = IdBase | {29'b0, node_id};
      AddrCtrl:      read_value[0] = det_en;
      AddrTLow:      read_value[15:0] = t_low;
      AddrTHigh:     read_value[15:0] = t_high;
      AddrTModes:    read_value[17:0] = t_modes;
      AddrTol:       read_value[6:0] = tol;
      AddrGuard:     read_value[8:0] = guard;
      AddrModesEdge: read_value[2:0] = modes_edge;
      AddrPplOvf:    read_value[15:0] = count[0];
      AddrWinFull:   read_value[15:0] = count[1];
      AddrWinCut:    read_value[15:0] = count[2];
      AddrPulseCnt:  read_value[15:0] = count[3];
      AddrModesCnt:  read_value[15:0] = count[4];
      default: begin
        if (reg_addr[7:3] == 5'b00001) begin
          read_value[9:0] = ext[reg_addr[2:0]];
        end
      end
    endcase
  end

endmodule
