// Store collector top

module vsc_top
  import vsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out,
  input  logic lane_valid,
  output logic lane_ready,
  output logic lane_active,
  input  logic [BEAT_W-1:0] lane_data,
  input  logic [BEAT_BYTES-1:0] lane_pred,
  input  logic desc_valid,
  output logic desc_ready,
  input  logic [ADDR_W-1:0] desc_base,
  input  logic [31:0] desc_stride,
  input  logic [1:0] desc_ew,
  input  logic [15:0] desc_vl,
  output logic l2_valid,
  output logic [ADDR_W-1:0] l2_addr,
  output logic [BEAT_W-1:0] l2_data,
  output logic [BEAT_BYTES-1:0] l2_be,
  input  logic l2_credit,
  output logic l2_active,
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
  output logic [31:0] ahb_rdata
);

  logic core_rst_n;

  // Flush
  logic flushing;
  logic work_left;

  // Input queues
  logic lane_head_valid;
  logic [BEAT_W-1:0] lane_head_data;
  logic [BEAT_BYTES-1:0] lane_head_pred;
  logic lane_pop;
  logic desc_head_valid;
  logic [ADDR_W-1:0] desc_head_base;
  logic [31:0] desc_head_stride;
  logic [1:0] desc_head_ew;
  logic [18:0] desc_head_bytes;
  logic desc_head_unit;
  logic desc_head_strided;
  logic desc_head_single;
  logic desc_head_filled;
  logic desc_pop;
  logic desc_pulse;

  // Beat pipeline
  logic advance;
  logic x1_valid;
  logic [BEAT_W-1:0] x1_data;
  logic [BEAT_BYTES-1:0] x1_be;
  logic [ADDR_W-1:0] x1_addr;
  logic [4:0] x1_rotate;
  logic x1_busy;
  logic x1_idle;
  logic error_pulse;
  logic x2_valid;
  logic [BEAT_W-1:0] x2_data;
  logic [BEAT_BYTES-1:0] x2_be;
  logic [ADDR_W-1:0] x2_addr;
  logic x3_valid;
  logic [BEAT_W-1:0] x3_data;
  logic [BEAT_BYTES-1:0] x3_be;
  logic [TAG_W-1:0] x3_tag;
  logic x3_half;
  logic [BANKS-1:0] x3_bank;
  logic x3_busy;

  // Distributor and columns
  logic [BANKS-1:0] dispatch;
  logic [BEAT_W-1:0] s1_data;
  logic [BEAT_BYTES-1:0] s1_be;
  logic [TAG_W-1:0] s1_tag;
  logic s1_half;
  logic [BANKS-1:0] wake;
  logic [BANKS-1:0] credit_return;
  logic [BANKS-1:0] column_credit;
  logic beat_pulse;
  logic s1_busy;
  logic [BANKS-1:0] beat_in_flight;
  logic [BANKS-1:0] beat_valid;
  logic [TAG_W-1:0] column_tag [COLUMNS];
  logic column_half [COLUMNS];
  logic [BEAT_W-1:0] column_data [COLUMNS];
  logic [BEAT_BYTES-1:0] column_be [COLUMNS];

  // Banks
  logic [BANKS-1:0] ready_pulse;
  logic [BANKS-1:0] grant_pulse;
  logic [BANKS-1:0] drain_valid;
  logic [TAG_W-1:0] drain_tag [BANKS];
  logic drain_half [BANKS];
  logic [BEAT_W-1:0] drain_data [BANKS];
  logic [BEAT_BYTES-1:0] drain_be [BANKS];
  logic [BANKS-1:0] bank_busy;

  // Drain chain and L2
  logic gather_valid [COLUMNS];
  logic [ADDR_W-1:0] gather_addr [COLUMNS];
  logic [BEAT_W-1:0] gather_data [COLUMNS];
  logic [BEAT_BYTES-1:0] gather_be [COLUMNS];
  logic l2_credit_pulse;
  logic line_pulse;
  logic arbiter_busy;
  logic credit_error;
  logic l2_busy;

  // Configuration and status
  logic [3:0] cfg_age_limit;
  logic [3:0] cfg_age_shift;
  logic [5:0] cfg_free_threshold;
  logic cfg_flush;
  cfg_image_t cfg_image;
  logic cfg_write;
  logic cfg_pending;
  stat_image_t core_stat_image;
  stat_image_t ahb_stat_image;
  logic stat_arrived;
  logic core_in_reset;
  logic pipeline_busy;
  logic drain_busy;
  logic busy;

  // Core reset
  vsc_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_sync(core_rst_n)
  );

  // L0 queues
  vsc_lane_queue u_lane_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .hold(flushing),
    .in_active(lane_active),
    .in_valid(lane_valid),
    .in_ready(lane_ready),
    .in_data(lane_data),
    .in_pred(lane_pred),
    .out_valid(lane_head_valid),
    .out_data(lane_head_data),
    .out_pred(lane_head_pred),
    .out_pop(lane_pop)
  );

  vsc_desc_queue u_desc_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .hold(flushing),
    .in_valid(desc_valid),
    .in_ready(desc_ready),
    .in_base(desc_base),
    .in_stride(desc_stride),
    .in_ew(desc_ew),
    .in_vl(desc_vl),
    .out_valid(desc_head_valid),
    .out_base(desc_head_base),
    .out_stride(desc_head_stride),
    .out_ew(desc_head_ew),
    .out_bytes(desc_head_bytes),
    .out_unit(desc_head_unit),
    .out_strided(desc_head_strided),
    .out_single(desc_head_single),
    .out_filled(desc_head_filled),
    .out_pop(desc_pop),
    .accept_pulse(desc_pulse)
  );

  // X1 un-stripe
  vsc_unstripe u_unstripe (
    .clk(clk),
    .rst_n(core_rst_n),
    .advance(advance),
    .lane_valid(lane_head_valid),
    .lane_data(lane_head_data),
    .lane_pred(lane_head_pred),
    .lane_pop(lane_pop),
    .desc_valid(desc_head_valid),
    .desc_base(desc_head_base),
    .desc_stride(desc_head_stride),
    .desc_ew(desc_head_ew),
    .desc_bytes(desc_head_bytes),
    .desc_unit(desc_head_unit),
    .desc_strided(desc_head_strided),
    .desc_single(desc_head_single),
    .desc_filled(desc_head_filled),
    .desc_pop(desc_pop),
    .out_valid(x1_valid),
    .out_data(x1_data),
    .out_be(x1_be),
    .out_addr(x1_addr),
    .out_rotate(x1_rotate),
    .error_pulse(error_pulse),
    .busy(x1_busy),
    .idle(x1_idle)
  );

  // X2 rotate
  vsc_rotate u_rotate (
    .clk(clk),
    .rst_n(core_rst_n),
    .advance(advance),
    .in_valid(x1_valid),
    .in_data(x1_data),
    .in_be(x1_be),
    .in_addr(x1_addr),
    .in_rotate(x1_rotate),
    .out_valid(x2_valid),
    .out_data(x2_data),
    .out_be(x2_be),
    .out_addr(x2_addr)
  );

  // X3 pack
  vsc_pack u_pack (
    .clk(clk),
    .rst_n(core_rst_n),
    .advance(advance),
    .in_valid(x2_valid),
    .in_data(x2_data),
    .in_be(x2_be),
    .in_addr(x2_addr),
    .out_valid(x3_valid),
    .out_data(x3_data),
    .out_be(x3_be),
    .out_tag(x3_tag),
    .out_half(x3_half),
    .out_bank(x3_bank),
    .busy(x3_busy)
  );

  // S1 distributor
  vsc_distributor u_distributor (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(x3_valid),
    .in_data(x3_data),
    .in_be(x3_be),
    .in_tag(x3_tag),
    .in_half(x3_half),
    .in_bank(x3_bank),
    .advance(advance),
    .dispatch(dispatch),
    .out_data(s1_data),
    .out_be(s1_be),
    .out_tag(s1_tag),
    .out_half(s1_half),
    .credit_return(column_credit),
    .wake(wake),
    .beat_pulse(beat_pulse),
    .busy(s1_busy),
    .in_flight(beat_in_flight)
  );

  // S2 column registers
  vsc_column_reg u_column0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .north_load(dispatch[0]),
    .south_load(dispatch[4]),
    .in_data(s1_data),
    .in_be(s1_be),
    .in_tag(s1_tag),
    .in_half(s1_half),
    .north_valid(beat_valid[0]),
    .south_valid(beat_valid[4]),
    .beat_tag(column_tag[0]),
    .beat_half(column_half[0]),
    .beat_data(column_data[0]),
    .beat_be(column_be[0]),
    .north_credit_return(credit_return[0]),
    .south_credit_return(credit_return[4]),
    .north_credit(column_credit[0]),
    .south_credit(column_credit[4])
  );
  vsc_column_reg u_column1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .north_load(dispatch[1]),
    .south_load(dispatch[5]),
    .in_data(s1_data),
    .in_be(s1_be),
    .in_tag(s1_tag),
    .in_half(s1_half),
    .north_valid(beat_valid[1]),
    .south_valid(beat_valid[5]),
    .beat_tag(column_tag[1]),
    .beat_half(column_half[1]),
    .beat_data(column_data[1]),
    .beat_be(column_be[1]),
    .north_credit_return(credit_return[1]),
    .south_credit_return(credit_return[5]),
    .north_credit(column_credit[1]),
    .south_credit(column_credit[5])
  );
  vsc_column_reg u_column2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .north_load(dispatch[2]),
    .south_load(dispatch[6]),
    .in_data(s1_data),
    .in_be(s1_be),
    .in_tag(s1_tag),
    .in_half(s1_half),
    .north_valid(beat_valid[2]),
    .south_valid(beat_valid[6]),
    .beat_tag(column_tag[2]),
    .beat_half(column_half[2]),
    .beat_data(column_data[2]),
    .beat_be(column_be[2]),
    .north_credit_return(credit_return[2]),
    .south_credit_return(credit_return[6]),
    .north_credit(column_credit[2]),
    .south_credit(column_credit[6])
  );
  vsc_column_reg u_column3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .north_load(dispatch[3]),
    .south_load(dispatch[7]),
    .in_data(s1_data),
    .in_be(s1_be),
    .in_tag(s1_tag),
    .in_half(s1_half),
    .north_valid(beat_valid[3]),
    .south_valid(beat_valid[7]),
    .beat_tag(column_tag[3]),
    .beat_half(column_half[3]),
    .beat_data(column_data[3]),
    .beat_be(column_be[3]),
    .north_credit_return(credit_return[3]),
    .south_credit_return(credit_return[7]),
    .north_credit(column_credit[3]),
    .south_credit(column_credit[7])
  );
  // Line buffer banks
  vsc_bank u_bank0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .wake(wake[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .beat_valid(beat_valid[0]),
    .beat_tag(column_tag[0]),
    .beat_half(column_half[0]),
    .beat_data(column_data[0]),
    .beat_be(column_be[0]),
    .credit_return(credit_return[0]),
    .ready_pulse(ready_pulse[0]),
    .grant_pulse(grant_pulse[0]),
    .drain_valid(drain_valid[0]),
    .drain_tag(drain_tag[0]),
    .drain_half(drain_half[0]),
    .drain_data(drain_data[0]),
    .drain_be(drain_be[0]),
    .cfg_age_limit(cfg_age_limit),
    .cfg_age_shift(cfg_age_shift),
    .cfg_free_threshold(cfg_free_threshold),
    .cfg_flush(flushing),
    .stat_busy(bank_busy[0])
  );
  vsc_bank u_bank1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .wake(wake[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .beat_valid(beat_valid[1]),
    .beat_tag(column_tag[1]),
    .beat_half(column_half[1]),
    .beat_data(column_data[1]),
    .beat_be(column_be[1]),
    .credit_return(credit_return[1]),
    .ready_pulse(ready_pulse[1]),
    .grant_pulse(grant_pulse[1]),
    .drain_valid(drain_valid[1]),
    .drain_tag(drain_tag[1]),
    .drain_half(drain_half[1]),
    .drain_data(drain_data[1]),
    .drain_be(drain_be[1]),
    .cfg_age_limit(cfg_age_limit),
    .cfg_age_shift(cfg_age_shift),
    .cfg_free_threshold(cfg_free_threshold),
    .cfg_flush(flushing),
    .stat_busy(bank_busy[1])
  );
  vsc_bank u_bank2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .wake(wake[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .beat_valid(beat_valid[2]),
    .beat_tag(column_tag[2]),
    .beat_half(column_half[2]),
    .beat_data(column_data[2]),
    .beat_be(column_be[2]),
    .credit_return(credit_return[2]),
    .ready_pulse(ready_pulse[2]),
    .grant_pulse(grant_pulse[2]),
    .drain_valid(drain_valid[2]),
    .drain_tag(drain_tag[2]),
    .drain_half(drain_half[2]),
    .drain_data(drain_data[2]),
    .drain_be(drain_be[2]),
    .cfg_age_limit(cfg_age_limit),
    .cfg_age_shift(cfg_age_shift),
    .cfg_free_threshold(cfg_free_threshold),
    .cfg_flush(flushing),
    .stat_busy(bank_busy[2])
  );
  vsc_bank u_bank3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .wake(wake[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .beat_valid(beat_valid[3]),
    .beat_tag(column_tag[3]),
    .beat_half(column_half[3]),
    .beat_data(column_data[3]),
    .beat_be(column_be[3]),
    .credit_return(credit_return[3]),
    .ready_pulse(ready_pulse[3]),
    .grant_pulse(grant_pulse[3]),
    .drain_valid(drain_valid[3]),
    .drain_tag(drain_tag[3]),
    .drain_half(drain_half[3]),
    .drain_data(drain_data[3]),
    .drain_be(drain_be[3]),
    .cfg_age_limit(cfg_age_limit),
    .cfg_age_shift(cfg_age_shift),
    .cfg_free_threshold(cfg_free_threshold),
    .cfg_flush(flushing),
    .stat_busy(bank_busy[3])
  );
  vsc_bank u_bank4 (
    .clk(clk),
    .rst_n(core_rst_n),
    .wake(wake[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .beat_valid(beat_valid[4]),
    .beat_tag(column_tag[0]),
    .beat_half(column_half[0]),
    .beat_data(column_data[0]),
    .beat_be(column_be[0]),
    .credit_return(credit_return[4]),
    .ready_pulse(ready_pulse[4]),
    .grant_pulse(grant_pulse[4]),
    .drain_valid(drain_valid[4]),
    .drain_tag(drain_tag[4]),
    .drain_half(drain_half[4]),
    .drain_data(drain_data[4]),
    .drain_be(drain_be[4]),
    .cfg_age_limit(cfg_age_limit),
    .cfg_age_shift(cfg_age_shift),
    .cfg_free_threshold(cfg_free_threshold),
    .cfg_flush(flushing),
    .stat_busy(bank_busy[4])
  );
  vsc_bank u_bank5 (
    .clk(clk),
    .rst_n(core_rst_n),
    .wake(wake[5]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(scan_out[11:10]),
    .beat_valid(beat_valid[5]),
    .beat_tag(column_tag[1]),
    .beat_half(column_half[1]),
    .beat_data(column_data[1]),
    .beat_be(column_be[1]),
    .credit_return(credit_return[5]),
    .ready_pulse(ready_pulse[5]),
    .grant_pulse(grant_pulse[5]),
    .drain_valid(drain_valid[5]),
    .drain_tag(drain_tag[5]),
    .drain_half(drain_half[5]),
    .drain_data(drain_data[5]),
    .drain_be(drain_be[5]),
    .cfg_age_limit(cfg_age_limit),
    .cfg_age_shift(cfg_age_shift),
    .cfg_free_threshold(cfg_free_threshold),
    .cfg_flush(flushing),
    .stat_busy(bank_busy[5])
  );
  vsc_bank u_bank6 (
    .clk(clk),
    .rst_n(core_rst_n),
    .wake(wake[6]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(scan_out[13:12]),
    .beat_valid(beat_valid[6]),
    .beat_tag(column_tag[2]),
    .beat_half(column_half[2]),
    .beat_data(column_data[2]),
    .beat_be(column_be[2]),
    .credit_return(credit_return[6]),
    .ready_pulse(ready_pulse[6]),
    .grant_pulse(grant_pulse[6]),
    .drain_valid(drain_valid[6]),
    .drain_tag(drain_tag[6]),
    .drain_half(drain_half[6]),
    .drain_data(drain_data[6]),
    .drain_be(drain_be[6]),
    .cfg_age_limit(cfg_age_limit),
    .cfg_age_shift(cfg_age_shift),
    .cfg_free_threshold(cfg_free_threshold),
    .cfg_flush(flushing),
    .stat_busy(bank_busy[6])
  );
  vsc_bank u_bank7 (
    .clk(clk),
    .rst_n(core_rst_n),
    .wake(wake[7]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(scan_out[15:14]),
    .beat_valid(beat_valid[7]),
    .beat_tag(column_tag[3]),
    .beat_half(column_half[3]),
    .beat_data(column_data[3]),
    .beat_be(column_be[3]),
    .credit_return(credit_return[7]),
    .ready_pulse(ready_pulse[7]),
    .grant_pulse(grant_pulse[7]),
    .drain_valid(drain_valid[7]),
    .drain_tag(drain_tag[7]),
    .drain_half(drain_half[7]),
    .drain_data(drain_data[7]),
    .drain_be(drain_be[7]),
    .cfg_age_limit(cfg_age_limit),
    .cfg_age_shift(cfg_age_shift),
    .cfg_free_threshold(cfg_free_threshold),
    .cfg_flush(flushing),
    .stat_busy(bank_busy[7])
  );
  // Top chains are stitched in layout
  assign scan_out[TOP_SCAN_CHAINS-1:2*BANKS] = '0;

  // Drain arbiter
  vsc_drain_arbiter u_arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .ready_pulse(ready_pulse),
    .credit_pulse(l2_credit_pulse),
    .grant_pulse(grant_pulse),
    .busy(arbiter_busy),
    .credit_error(credit_error)
  );

  // Gather chain, west to east
  vsc_gather_stage #(
    .COLUMN(0)
  ) u_gather0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .prev_valid(1'b0),
    .prev_addr('0),
    .prev_data('0),
    .prev_be('0),
    .north_valid(drain_valid[0]),
    .north_tag(drain_tag[0]),
    .north_half(drain_half[0]),
    .north_data(drain_data[0]),
    .north_be(drain_be[0]),
    .south_valid(drain_valid[4]),
    .south_tag(drain_tag[4]),
    .south_half(drain_half[4]),
    .south_data(drain_data[4]),
    .south_be(drain_be[4]),
    .out_valid(gather_valid[0]),
    .out_addr(gather_addr[0]),
    .out_data(gather_data[0]),
    .out_be(gather_be[0])
  );

  vsc_gather_stage #(
    .COLUMN(1)
  ) u_gather1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .prev_valid(gather_valid[0]),
    .prev_addr(gather_addr[0]),
    .prev_data(gather_data[0]),
    .prev_be(gather_be[0]),
    .north_valid(drain_valid[1]),
    .north_tag(drain_tag[1]),
    .north_half(drain_half[1]),
    .north_data(drain_data[1]),
    .north_be(drain_be[1]),
    .south_valid(drain_valid[5]),
    .south_tag(drain_tag[5]),
    .south_half(drain_half[5]),
    .south_data(drain_data[5]),
    .south_be(drain_be[5]),
    .out_valid(gather_valid[1]),
    .out_addr(gather_addr[1]),
    .out_data(gather_data[1]),
    .out_be(gather_be[1])
  );

  vsc_gather_stage #(
    .COLUMN(2)
  ) u_gather2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .prev_valid(gather_valid[1]),
    .prev_addr(gather_addr[1]),
    .prev_data(gather_data[1]),
    .prev_be(gather_be[1]),
    .north_valid(drain_valid[2]),
    .north_tag(drain_tag[2]),
    .north_half(drain_half[2]),
    .north_data(drain_data[2]),
    .north_be(drain_be[2]),
    .south_valid(drain_valid[6]),
    .south_tag(drain_tag[6]),
    .south_half(drain_half[6]),
    .south_data(drain_data[6]),
    .south_be(drain_be[6]),
    .out_valid(gather_valid[2]),
    .out_addr(gather_addr[2]),
    .out_data(gather_data[2]),
    .out_be(gather_be[2])
  );

  vsc_gather_stage #(
    .COLUMN(3)
  ) u_gather3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .prev_valid(gather_valid[2]),
    .prev_addr(gather_addr[2]),
    .prev_data(gather_data[2]),
    .prev_be(gather_be[2]),
    .north_valid(drain_valid[3]),
    .north_tag(drain_tag[3]),
    .north_half(drain_half[3]),
    .north_data(drain_data[3]),
    .north_be(drain_be[3]),
    .south_valid(drain_valid[7]),
    .south_tag(drain_tag[7]),
    .south_half(drain_half[7]),
    .south_data(drain_data[7]),
    .south_be(drain_be[7]),
    .out_valid(gather_valid[3]),
    .out_addr(gather_addr[3]),
    .out_data(gather_data[3]),
    .out_be(gather_be[3])
  );

  // L2 port
  vsc_l2_port u_l2_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .in_valid(gather_valid[COLUMNS-1]),
    .in_addr(gather_addr[COLUMNS-1]),
    .in_data(gather_data[COLUMNS-1]),
    .in_be(gather_be[COLUMNS-1]),
    .l2_credit(l2_credit),
    .credit_pulse(l2_credit_pulse),
    .l2_valid(l2_valid),
    .l2_addr(l2_addr),
    .l2_data(l2_data),
    .l2_be(l2_be),
    .l2_active(l2_active),
    .line_pulse(line_pulse),
    .busy(l2_busy)
  );

  // Collect busy from every stage
  assign pipeline_busy = lane_head_valid | desc_head_valid | x1_busy | x2_valid | x3_busy | s1_busy | (|beat_valid);
  assign drain_busy = arbiter_busy | gather_valid[0] | gather_valid[1] | gather_valid[2] | gather_valid[3] | l2_busy;
  assign busy = pipeline_busy | (|bank_busy) | drain_busy;

  // Check that a bank stays busy while a beat to it holds a credit
  for (genvar b = 0; b < BANKS; b++) begin : g_flight_check
    flight_busy: assert property (@(posedge clk) disable iff (!core_rst_n) beat_in_flight[b] |-> beat_valid[b] || bank_busy[b]);
  end

  // Flush, complete once nothing taken can still reach the L2
  assign work_left = ~x1_idle | x2_valid | x3_busy | s1_busy | (|beat_valid) | (|bank_busy) | drain_busy;

  vsc_flush_control u_flush_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .request(cfg_flush),
    .work_left(work_left),
    .flushing(flushing)
  );

  // Status counters
  vsc_counters u_counters (
    .clk(clk),
    .rst_n(core_rst_n),
    .desc_pulse(desc_pulse),
    .beat_pulse(beat_pulse),
    .line_pulse(line_pulse),
    .error_pulse(error_pulse),
    .busy_in(busy),
    .flushing(flushing),
    .credit_error(credit_error),
    .stat_image(core_stat_image)
  );

  // Status to the AHB clock
  vsc_stat_cdc u_stat_cdc (
    .clk(clk),
    .rst_n(core_rst_n),
    .image_in(core_stat_image),
    .hclk(hclk),
    .hresetn(hresetn),
    .image_out(ahb_stat_image),
    .arrived(stat_arrived),
    .core_in_reset(core_in_reset)
  );

  // AHB-Lite registers
  vsc_ahb_slave u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_burst(ahb_burst),
    .ahb_prot(ahb_prot),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .ahb_rdata(ahb_rdata),
    .cfg_image(cfg_image),
    .cfg_write(cfg_write),
    .stat_image(ahb_stat_image),
    .stat_arrived(stat_arrived),
    .core_in_reset(core_in_reset),
    .cfg_pending(cfg_pending)
  );

  // Configuration to the core clock
  vsc_cfg_cdc u_cfg_cdc (
    .hclk(hclk),
    .hresetn(hresetn),
    .image_in(cfg_image),
    .send(cfg_write),
    .core_in_reset(core_in_reset),
    .pending(cfg_pending),
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg_age_limit(cfg_age_limit),
    .cfg_age_shift(cfg_age_shift),
    .cfg_free_threshold(cfg_free_threshold),
    .cfg_flush(cfg_flush)
  );

endmodule
