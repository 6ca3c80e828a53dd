package wfe_pkg;

  parameter int LANES = 4;
  parameter int STAGE_BYTES = ((32 + 11 * LANES + 7) / 8) * 8;

  parameter int BANKS = 8;

  typedef struct packed {
    logic        valid;
    logic [63:0] value;
    logic [3:0]  column;
    logic        row_first;
    logic        row_last;
    logic        batch_last;
  } wfe_field_t;

  typedef struct packed {
    logic        valid;
    logic [3:0]  len;
    logic [87:0] bytes;
    logic        row_first;
    logic        row_last;
    logic        batch_last;
    logic        in_group;
    logic        group_first;
    logic        group_last;
    logic        is_zero;
  } wfe_lane_t;

  typedef struct packed {
    logic [14:0] start;
    logic [14:0] stop;
    logic [15:0] prefix;
    logic [1:0]  prefix_len;
    logic        has_group;
    logic [14:0] group_pos;
    logic [23:0] header;
    logic [1:0]  header_len;
    logic        batch_last;
  } wfe_desc_t;

endpackage
