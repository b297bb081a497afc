// Shared widths, field positions and codes of the Quintet-BFE buses.
package bfe_pkg;

  // SIZES
  localparam int SLICES = 4;
  localparam int TABLES = 8;
  localparam int NEIGHBORS = 32;
  localparam int BITS = 256;
  localparam int CHAINS = 8;          // core-domain scan chains through every partition

  // HEADER WINDOW
  localparam int HDR_W = 512;
  localparam int HANDLE_W = 32;
  localparam int STACK_ENTRIES = 6;   // entries searched for the S bit

  // BSL CODES (RFC 8296)
  localparam logic [1:0] BSL_64 = 2'd1;
  localparam logic [1:0] BSL_128 = 2'd2;
  localparam logic [1:0] BSL_256 = 2'd3;

  // DROP REASONS
  localparam logic [2:0] DROP_NONE = 3'd0;
  localparam logic [2:0] DROP_NO_BOS = 3'd1;        // no S bit in the first six entries
  localparam logic [2:0] DROP_UNKNOWN_LABEL = 3'd2; // no valid label block holds the label
  localparam logic [2:0] DROP_BSL_MISMATCH = 3'd3;  // header BSL differs from the block's
  localparam logic [2:0] DROP_TTL_EXPIRED = 3'd4;   // BIER label TTL is 0 or 1
  localparam logic [2:0] DROP_NO_LABEL = 3'd5;      // copy whose label-table entry is not valid

  // DISPATCH BUS (front end to slices, then u_copy)
  localparam logic [1:0] DISP_IDLE = 2'd0;
  localparam logic [1:0] DISP_PACKET = 2'd1;
  localparam logic [1:0] DISP_DROP = 2'd2;
  localparam logic [1:0] DISP_TABLE = 2'd3;

  localparam logic [1:0] TARGET_NEIGHBOR = 2'd0;    // fakeram_256x64, row {table, position[7:3]}
  localparam logic [1:0] TARGET_MASK = 2'd1;        // both fakeram_256x128, row {table, neighbor}
  localparam logic [1:0] TARGET_LABEL = 2'd2;       // fakeram7_256x32 in u_copy, row {table, neighbor}

  localparam int DISP_W = 328;
  localparam int D_KIND = 0;       // [1:0]
  localparam int D_HOP = 2;        // [1:0] slice index; table target on a table write
  localparam int D_TABLE = 4;      // [2:0]
  localparam int D_TTL = 7;        // [7:0] BIER TTL; table row on a table write
  localparam int D_BSL = 15;       // [1:0]
  localparam int D_REASON = 17;    // [2:0]
  localparam int D_ENTROPY = 20;   // [19:0]
  localparam int D_HANDLE = 40;    // [31:0]
  localparam int D_BITS = 72;      // [255:0] bitstring, or the table row data (LSB aligned)

  // Fields that u_copy takes from slice 3's disp_out: {disp_out[103:72], disp_out[14:0]}
  localparam int TW_W = 47;

  // COPY LANE (slice to u_copy)
  localparam logic [1:0] LANE_IDLE = 2'd0;
  localparam logic [1:0] LANE_COPY = 2'd1;
  localparam logic [1:0] LANE_END = 2'd2;
  localparam logic [1:0] LANE_DROP = 2'd3;

  localparam int LANE_W = 332;
  localparam int L_KIND = 0;       // [1:0]
  localparam int L_LAST = 2;       // [0]
  localparam int L_NEIGHBOR = 3;   // [4:0]
  localparam int L_TABLE = 8;      // [2:0]
  localparam int L_TTL = 11;       // [7:0]
  localparam int L_BSL = 19;       // [1:0]
  localparam int L_REASON = 21;    // [2:0]
  localparam int L_ENTROPY = 24;   // [19:0]
  localparam int L_HANDLE = 44;    // [31:0]
  localparam int L_BITS = 76;      // [255:0]

  localparam int LANE_CREDITS = 3; // entries of each lane FIFO in u_copy

  // COPY EGRESS DESCRIPTOR (u_copy to copy_desc)
  localparam logic [1:0] COPY_COPY = 2'd1;
  localparam logic [1:0] COPY_END = 2'd2;
  localparam logic [1:0] COPY_DROP = 2'd3;

  localparam int COPY_W = 360;
  localparam int C_KIND = 0;       // [1:0]
  localparam int C_LAST = 2;       // [0]
  localparam int C_REASON = 3;     // [2:0]
  localparam int C_PORT = 6;       // [7:0] egress port
  localparam int C_LABEL = 14;     // [19:0] neighbor's BIER label
  localparam int C_TTL = 34;       // [7:0] decremented TTL
  localparam int C_BSL = 42;       // [1:0]
  localparam int C_NEIGHBOR = 44;  // [4:0]
  localparam int C_TABLE = 49;     // [2:0]
  localparam int C_ENTROPY = 52;   // [19:0]
  localparam int C_HANDLE = 72;    // [31:0]
  localparam int C_BITS = 104;     // [255:0]

  // ROW FORMATS
  // neighbor index entry: {valid, reserved[1:0], neighbor[4:0]}, entry e in row bits [8e+7:8e]
  // label entry: {valid, reserved[2:0], port[7:0], label[19:0]}
  localparam int LABEL_VALID = 31;

endpackage
