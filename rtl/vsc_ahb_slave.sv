// AHB-Lite slave and registers

module vsc_ahb_slave
  import vsc_pkg::*;
(
  input  logic hclk,
  input  logic hresetn,
  input  logic ahb_sel,
  input  logic [31:0] ahb_addr,
  input  logic [1:0] ahb_trans,
  input  logic ahb_write,
  input  logic [2:0] ahb_size,
  input  logic [2:0] ahb_burst,
  input  logic [3:0] ahb_prot,
  input  logic [31:0] ahb_wdata,
  input  logic ahb_ready,
  output logic ahb_readyout,
  output logic ahb_resp,
  output logic [31:0] ahb_rdata,
  output cfg_image_t cfg_image,
  output logic cfg_write,
  input  stat_image_t stat_image,
  input  logic stat_arrived,
  input  logic core_in_reset,
  input  logic cfg_pending
);

  localparam logic [5:0] CTRL_INDEX = 6'h00;
  localparam logic [5:0] AGE_INDEX = 6'h01;
  localparam logic [5:0] THRESHOLD_INDEX = 6'h02;
  localparam logic [5:0] STATUS_INDEX = 6'h03;
  localparam logic [5:0] DESC_COUNT_INDEX = 6'h04;
  localparam logic [5:0] BEAT_COUNT_INDEX = 6'h05;
  localparam logic [5:0] LINE_COUNT_INDEX = 6'h06;
  localparam logic [5:0] ERROR_COUNT_INDEX = 6'h07;
  localparam logic [5:0] ID_INDEX = 6'h08;

  logic take;
  logic [1:0] lanes;
  logic write_q;
  logic [5:0] index_q;
  logic [1:0] lanes_q;
  logic config_index;
  logic flush_write;
  logic flush_blocked;
  logic flush_now;
  logic flush_held_q;
  logic flush_owed_q;
  logic flush_toggle_q;
  logic [1:0] fresh_images_q;
  logic flush_done;
  logic [3:0] age_limit_q;
  logic [3:0] age_shift_q;
  logic [5:0] free_threshold_q;
  logic [3:0] revision;

  // revision bits from tie pairs
  vsc_revision_tie #(.VALUE(ID_VALUE[0])) u_revision0 (.value(revision[0]));
  vsc_revision_tie #(.VALUE(ID_VALUE[1])) u_revision1 (.value(revision[1]));
  vsc_revision_tie #(.VALUE(ID_VALUE[2])) u_revision2 (.value(revision[2]));
  vsc_revision_tie #(.VALUE(ID_VALUE[3])) u_revision3 (.value(revision[3]));

  // answer every transfer at once
  assign ahb_readyout = 1'b1;
  assign ahb_resp = 1'b0;

  // decode the address phase
  assign take = ahb_sel & ahb_ready & ahb_trans[1];

  // select the byte lanes that hold configuration fields
  always_comb begin
    if (ahb_size[2:1] != 2'b00) begin
      lanes = 2'b11;
    end else if (ahb_size[0]) begin
      lanes = {2{~ahb_addr[1]}};
    end else begin
      lanes = {ahb_addr[1:0] == 2'd1, ahb_addr[1:0] == 2'd0};
    end
  end

  // register the address phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_q <= 1'b0;
      index_q <= CTRL_INDEX;
    end else begin
      write_q <= take & ahb_write;
      if (take) begin
        index_q <= ahb_addr[7:2];
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (take) begin
      lanes_q <= lanes;
    end
  end

  // Hold back a flush write while an earlier toggle is still on its way, and toggle once it has
  // arrived. Two toggles in one image would cancel, and neither flush would happen.
  assign flush_write = write_q & (index_q == CTRL_INDEX) & lanes_q[0] & ahb_wdata[0];
  assign flush_blocked = flush_held_q & cfg_pending;
  assign flush_now = (flush_write | flush_owed_q) & ~flush_blocked;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      flush_held_q <= 1'b0;
      flush_owed_q <= 1'b0;
      flush_toggle_q <= CFG_RESET_IMAGE.flush_toggle;
    end else begin
      flush_held_q <= flush_now | flush_blocked;
      flush_owed_q <= (flush_write | flush_owed_q) & flush_blocked;
      if (flush_now) begin
        flush_toggle_q <= ~flush_toggle_q;
      end
    end
  end

  // Count status images that arrive once the core has taken the latest FLUSH, as CFG_PENDING shows.
  // The first of them can have been taken before that, but the second never, whatever the clock
  // ratio, so FLUSH_DONE waits for it. A core reset restarts the count of a FLUSH still waiting,
  // and an AHB reset leaves no FLUSH to wait for.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      fresh_images_q <= 2'd2;
    end else if (flush_now || (core_in_reset && !fresh_images_q[1])) begin
      fresh_images_q <= 2'd0;
    end else if (stat_arrived && !cfg_pending && !fresh_images_q[1]) begin
      fresh_images_q <= fresh_images_q + 2'd1;
    end
  end

  assign flush_done = fresh_images_q[1] & ~flush_owed_q & ~stat_image.flushing;

  // write the configuration registers in the data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      age_limit_q <= CFG_RESET_IMAGE.age_limit;
      age_shift_q <= CFG_RESET_IMAGE.age_shift;
      free_threshold_q <= CFG_RESET_IMAGE.free_threshold;
    end else if (write_q) begin
      case (index_q)
        AGE_INDEX: begin
          if (lanes_q[0]) begin
            age_limit_q <= ahb_wdata[3:0];
          end
          if (lanes_q[1]) begin
            age_shift_q <= ahb_wdata[11:8];
          end
        end
        THRESHOLD_INDEX: begin
          if (lanes_q[0]) begin
            free_threshold_q <= ahb_wdata[5:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // flag writes that change the configuration image
  assign config_index = (index_q == CTRL_INDEX) | (index_q == AGE_INDEX) | (index_q == THRESHOLD_INDEX);
  assign cfg_write = flush_now | (write_q & config_index);

  assign cfg_image.flush_toggle = flush_toggle_q;
  assign cfg_image.age_limit = age_limit_q;
  assign cfg_image.age_shift = age_shift_q;
  assign cfg_image.free_threshold = free_threshold_q;

  // Drive read data straight from the registers in the data phase, so that a read right behind a
  // write to the same register returns the new value.
  always_comb begin
    case (index_q)
      AGE_INDEX: ahb_rdata = {20'b0, age_shift_q, 4'b0, age_limit_q};
      THRESHOLD_INDEX: ahb_rdata = {26'b0, free_threshold_q};
      STATUS_INDEX: ahb_rdata = {27'b0, stat_image.credit_error, flush_done, cfg_pending | flush_owed_q, stat_image.busy, core_in_reset};
      DESC_COUNT_INDEX: ahb_rdata = stat_image.desc_count;
      BEAT_COUNT_INDEX: ahb_rdata = stat_image.beat_count;
      LINE_COUNT_INDEX: ahb_rdata = stat_image.line_count;
      ERROR_COUNT_INDEX: ahb_rdata = stat_image.error_count;
      ID_INDEX: ahb_rdata = {ID_VALUE[31:4], revision};
      default: ahb_rdata = '0;
    endcase
  end

endmodule
