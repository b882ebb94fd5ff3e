// Constants shared by the top and the partition.
package qm_pkg;

  // BUFFER AND QUEUES
  localparam int QUEUES = 128;
  localparam int CELLS = 8192;
  localparam int PARTITIONS = 4;
  localparam int CELLS_PER_PART = 2048;
  localparam int SPARES_PER_MACRO = 8;
  localparam int FREE_PER_MACRO = 504;

  // PARTITION LATENCIES, INPUT CAPTURE TO OUTPUT REGISTER
  localparam int QMB_LOOKUP_LAT = 5;
  localparam int QMB_UNLINK_LAT = 4;

  // TRACKER
  localparam int ENTRIES = 32;
  localparam int DRAIN_CYCLES = 4;

  // EGRESS AND POOL
  localparam int REQ_DEPTH = 16;
  localparam int POOL_DEPTH = 24;

  // SHADOW BUFFER
  localparam int SHADOW_DEPTH = 2048;
  localparam int DEC_QUEUE_DEPTH = 4;

  // EMPTY DEQUEUE CODE
  localparam logic [2:0] EMPTY_CODE = 3'b111;

endpackage
