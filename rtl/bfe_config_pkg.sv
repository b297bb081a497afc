// Register map of the AHB-Lite slave, as word addresses (byte address bits 11:2).
package bfe_config_pkg;

  localparam int WORD_ADDRESS_W = 10;

  localparam logic [31:0] ID_VALUE = 32'h51BF_0001;

  // FABRIC SIDE
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;

  // CORE SIDE
  localparam logic [9:0] ADDR_STAGE_BASE = 10'h004;
  localparam logic [9:0] ADDR_STAGE_CFG = 10'h005;
  localparam logic [9:0] ADDR_COMMIT = 10'h006;
  localparam logic [9:0] ADDR_BLOCK = 10'h010;         // base and configuration of 8 blocks
  localparam logic [9:0] ADDR_TABLE_DATA = 10'h020;    // 8 staging words
  localparam logic [9:0] ADDR_TABLE_CMD = 10'h028;
  localparam logic [9:0] ADDR_INFLIGHT = 10'h030;      // 8 counts
  localparam logic [9:0] ADDR_HEADERS = 10'h040;
  localparam logic [9:0] ADDR_DROPS = 10'h041;

  // LABEL BLOCK CONFIGURATION FIELDS
  localparam int CFG_COUNT = 0;       // [3:0]
  localparam int CFG_BSL = 4;         // [1:0]
  localparam int CFG_SUBDOMAIN = 8;   // [7:0]
  localparam int CFG_TABLE = 16;      // [2:0]
  localparam int CFG_VALID = 31;

  function automatic logic core_register(input logic [9:0] address);
    core_register = address == ADDR_STAGE_BASE
                 || address == ADDR_STAGE_CFG
                 || address == ADDR_COMMIT
                 || address[9:4] == ADDR_BLOCK[9:4]
                 || address[9:3] == ADDR_TABLE_DATA[9:3]
                 || address == ADDR_TABLE_CMD
                 || address[9:3] == ADDR_INFLIGHT[9:3]
                 || address == ADDR_HEADERS
                 || address == ADDR_DROPS;
  endfunction

endpackage
