package oam_pkg;

  // sizing
  parameter int STAGE_BYTES = 62;
  parameter int STAGE_PAIRS = STAGE_BYTES / 2;
  parameter int STAGE_SLOT_BITS = $clog2(STAGE_PAIRS);
  parameter int CELL_BYTES = 53;
  parameter int CELL_WORDS = 27;
  parameter int CONNS = 512;
  parameter int FIFO_CELLS = 9;
  parameter int RX_INSERT_LIMIT = 6;
  parameter int TICK_MIN_SLOTS = 24;
  parameter int HOLD_MAX_SLOTS = 64;

  // reserved channels
  parameter logic [11:0] CFG_VPI = 12'd0;
  parameter logic [15:0] CFG_VCI = 16'd31;
  parameter logic [7:0] FILL_BYTE = 8'h6a;

  // oam cell types, payload byte 0
  parameter logic [7:0] OAM_AIS = 8'h10;
  parameter logic [7:0] OAM_RDI = 8'h11;
  parameter logic [7:0] OAM_CC = 8'h14;
  parameter logic [7:0] OAM_LB = 8'h18;
  parameter logic [7:0] OAM_FPM = 8'h20;

  // response and event codes, payload byte 0
  parameter logic [7:0] RSP_FLAG = 8'h80;
  parameter logic [7:0] EVT_CODE = 8'he0;

  typedef enum logic [2:0] {
    CLS_USER = 3'd0,
    CLS_IDLE = 3'd1,
    CLS_CONFIG = 3'd2,
    CLS_RESERVED = 3'd3,
    CLS_F4_SEG = 3'd4,
    CLS_F4_E2E = 3'd5,
    CLS_F5_SEG = 3'd6,
    CLS_F5_E2E = 3'd7
  } cell_class_e;

  // place of a byte in an ingress staging buffer
  typedef struct packed {
    logic lap;
    logic [STAGE_SLOT_BITS-1:0] slot;
    logic lane;
  } stage_position_t;

  typedef struct packed {
    logic [11:0] vpi;
    logic [15:0] vci;
    logic [2:0] pti;
    logic clp;
  } cell_header_t;

  // request to a builder: header and the first twelve payload bytes,
  // byte 0 in the top bits; the builder adds HEC, fill and CRC-10
  typedef struct packed {
    cell_header_t header;
    logic [95:0] head;
  } build_req_t;

  // alarm event from a direction to the response queue
  typedef enum logic [3:0] {
    EVT_AIS_ON = 4'd1,
    EVT_AIS_OFF = 4'd2,
    EVT_RDI_ON = 4'd3,
    EVT_RDI_OFF = 4'd4,
    EVT_LOC_ON = 4'd5,
    EVT_LOC_OFF = 4'd6,
    EVT_LB_RETURN = 4'd7,
    EVT_PORT_READY = 4'd8
  } event_kind_e;

  typedef struct packed {
    logic direction;
    event_kind_e kind;
    logic [8:0] conn;
  } alarm_event_t;

  // configuration handler to a direction's bank engines
  typedef enum logic [3:0] {
    BANK_CONN_ADD = 4'd1,
    BANK_CONN_DEL = 4'd2,
    BANK_CTX_READ = 4'd3,
    BANK_CTX_SET = 4'd4,
    BANK_PM_READ = 4'd5,
    BANK_PM_CLEAR = 4'd6,
    BANK_LB_START = 4'd7,
    BANK_LUT_READ = 4'd8
  } bank_op_e;

  typedef struct packed {
    bank_op_e op;
    logic vp;
    logic [11:0] vpi;
    logic [15:0] vci;
    logic [8:0] conn;
    logic bank;
    logic [7:0] ctx_settings;
    logic [7:0] pm_settings;
    logic [15:0] tag;
  } bank_req_t;

  typedef enum logic [7:0] {
    ST_OK = 8'd0,
    ST_REFUSED = 8'd1,
    ST_BAD_ARG = 8'd2,
    ST_NO_CONN = 8'd3
  } status_e;

  typedef struct packed {
    status_e status;
    logic [8:0] conn;
    logic [63:0] data;
  } bank_rsp_t;

  // memory BIST broadcast from the sequencer to every collar
  typedef struct packed {
    logic test;
    logic bist_en;
    logic access;
    logic write;
    logic [8:0] addr;
    logic invert;
    logic compare;
  } mbist_bus_t;

endpackage
