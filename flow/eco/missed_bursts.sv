// Gates that the missed-burst counter adds to the release 1.0 netlist.
module missed_bursts_patch (
  input  logic        clk,
  input  logic        reset_b,            // RESET_B of the report registers
  input  logic        rpt_valid,          // u_burst_ctrl.rpt_valid
  input  logic [1:0]  rpt_code_q,         // u_burst_ctrl.rpt_code_q
  input  logic [3:0]  state_q,            // u_mac_if.u_parser.state_q
  input  logic [3:0]  opcode_q,           // u_mac_if.u_parser.opcode_q
  input  logic [11:0] field_q,            // u_mac_if.u_parser.field_q[11:0]
  input  logic [15:0] rdata_d,            // D of u_cfg_regs.cfg_rdata[15:0] in 1.0
  output logic [15:0] rdata_d_eco,
  output logic [15:0] missed_bursts
);

  localparam logic [3:0]  STATE_CFG    = 4'd4;
  localparam logic [3:0]  OP_CFG_WRITE = 4'd2;
  localparam logic [11:0] ADDR_MISSED  = 12'h008;

  logic read_missed;

  // COUNTER
  always_ff @(posedge clk or negedge reset_b) begin
    if (!reset_b) begin
      missed_bursts <= 16'd0;
    end else if (rpt_valid && rpt_code_q == 2'd1 && missed_bursts != 16'hffff) begin
      missed_bursts <= missed_bursts + 16'd1;
    end
  end

  // READ
  // Release 1.0 loads zero into cfg_rdata on a read of 0x008, so the count
  // can be ORed into the existing D inputs.
  assign read_missed = state_q == STATE_CFG && opcode_q != OP_CFG_WRITE && field_q == ADDR_MISSED;
  assign rdata_d_eco = rdata_d | ({16{read_missed}} & missed_bursts);

endmodule
