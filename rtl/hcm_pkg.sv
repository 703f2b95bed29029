// Sizes and field positions shared by the top and the partition.
package hcm_pkg;

`ifdef HCM_ONE_LANE
  localparam int LANES = 1;
`else
  localparam int LANES = 2;
`endif

  localparam int PARTITIONS = 4;
  localparam int CREDITS = 8;

  // HIT WORD
  localparam int HIT_W = 40;
  localparam int PLANE_HI = 39;
  localparam int PLANE_LO = 38;
  localparam int WIRE_HI = 37;
  localparam int WIRE_LO = 28;
  localparam int TICK_HI = 27;
  localparam int TICK_LO = 14;
  localparam int CHARGE_HI = 13;
  localparam int CHARGE_LO = 2;

  localparam logic [1:0] PLANE_U = 2'd0;
  localparam logic [1:0] PLANE_V = 2'd1;
  localparam logic [1:0] PLANE_C = 2'd2;
  localparam logic [1:0] PLANE_CFG = 2'd3;

  // PARTITION PORTS
  // Bit 39 is 1 in every collection word sent to a partition, so it is not passed.
  localparam int COL_W = PLANE_LO + 1;                // hit word [38:0]
  localparam int IND_HI = WIRE_HI;                    // induction ports carry [37:2]
  localparam int IND_LO = CHARGE_LO;
  localparam int IND_W = IND_HI - IND_LO + 1;
  localparam int IND_WIRE_HI = WIRE_HI - IND_LO;
  localparam int IND_WIRE_LO = WIRE_LO - IND_LO;
  localparam int IND_TICK_HI = TICK_HI - IND_LO;
  localparam int IND_TICK_LO = TICK_LO - IND_LO;
  localparam int IND_CHARGE_HI = CHARGE_HI - IND_LO;
  localparam int IND_CHARGE_LO = CHARGE_LO - IND_LO;

  // CONFIGURATION PACKET
  localparam logic [3:0] OP_REG_WRITE = 4'd1;
  localparam logic [3:0] OP_REG_READ = 4'd2;
  localparam logic [3:0] OP_TABLE_WRITE = 4'd3;
  localparam logic [3:0] OP_TABLE_READ = 4'd4;

  localparam logic [2:0] TARGET_TOP = 3'd4;
  localparam logic [2:0] TARGET_ALL = 3'd7;

  // OUTPUT WORD
  localparam int OUT_W = 64;
  localparam logic [1:0] KIND_RESULT = 2'd0;
  localparam logic [1:0] KIND_REGISTER = 2'd1;
  localparam logic [1:0] KIND_TABLE = 2'd2;

endpackage
