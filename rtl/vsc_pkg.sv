// Davenport-VSC shared parameters

package vsc_pkg;

  // sizing
  localparam int ENTRIES = 32;
  localparam int BANKS = 8;
  localparam int COLUMNS = 4;

  // addresses and beats
  localparam int ADDR_W = 40;
  localparam int TAG_W = 31;
  localparam int BEAT_BYTES = 32;
  localparam int BEAT_W = 256;

  // credits and counters
  localparam int QUEUE_DEPTH = 5;
  localparam int L2_CREDIT_W = 8;
  localparam int READY_COUNT_W = 7;

  // scan
  localparam int BANK_SCAN_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = 20;

  // identification register, whose bits 3:0 come from the revision tie pairs
  localparam logic [31:0] ID_VALUE = 32'h5653_0002;

  // configuration image, AHB to core
  typedef struct packed {
    logic flush_toggle;
    logic [3:0] age_limit;
    logic [3:0] age_shift;
    logic [5:0] free_threshold;
  } cfg_image_t;

  // reset configuration: age limit 8 ticks of 16 cycles, threshold 14
  localparam cfg_image_t CFG_RESET_IMAGE = '{
    flush_toggle: 1'b0,
    age_limit: 4'h8,
    age_shift: 4'h4,
    free_threshold: 6'd14
  };

  // status image, core to AHB
  typedef struct packed {
    logic credit_error;
    logic flushing;
    logic busy;
    logic [31:0] desc_count;
    logic [31:0] beat_count;
    logic [31:0] line_count;
    logic [31:0] error_count;
  } stat_image_t;

endpackage
