// Scan converter top level

module ppi_top
  import ppi_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       vid_clk,
  input  logic                       vid_rst_n,
  input  logic                       pix_clk,
  input  logic                       pix_rst_n,
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,

  input  logic                       scan_clk,
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out,

  input  logic [SAMPLE_BITS-1:0]     vid_tdata,
  input  logic                       vid_tvalid,
  output logic                       vid_tready,
  input  logic                       vid_tlast,
  input  logic                       vid_tuser,

  output logic [4*PIXEL_BITS-1:0]    pix_tdata,
  output logic                       pix_tvalid,
  input  logic                       pix_tready,
  output logic                       pix_tlast,
  output logic                       pix_tuser,

  input  logic                       ring_rx_valid,
  input  logic [7:0]                 ring_rx_data,
  output logic                       ring_tx_valid,
  output logic [7:0]                 ring_tx_data
);

  // clock roots, scan_clk in test mode
  logic core_root_clk;
  logic vid_root_clk;
  logic pix_root_clk;
  logic ring_root_clk;

  ppi_clock_mux u_core_clock_mux (
    .clk0   (core_clk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk    (core_root_clk)
  );

  ppi_clock_mux u_vid_clock_mux (
    .clk0   (vid_clk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk    (vid_root_clk)
  );

  ppi_clock_mux u_pix_clock_mux (
    .clk0   (pix_clk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk    (pix_root_clk)
  );

  ppi_clock_mux u_ring_clock_mux (
    .clk0   (ring_clk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk    (ring_root_clk)
  );

  // reset synchronizers after the muxes
  logic core_sync_rst_n;
  logic vid_sync_rst_n;
  logic pix_sync_rst_n;
  logic ring_sync_rst_n;

  ppi_reset_sync u_core_reset_sync (
    .clk        (core_root_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_sync_rst_n)
  );

  ppi_reset_sync u_vid_reset_sync (
    .clk        (vid_root_clk),
    .rst_n      (vid_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (vid_sync_rst_n)
  );

  ppi_reset_sync u_pix_reset_sync (
    .clk        (pix_root_clk),
    .rst_n      (pix_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (pix_sync_rst_n)
  );

  ppi_reset_sync u_ring_reset_sync (
    .clk        (ring_root_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_sync_rst_n)
  );

  // top clock gates
  logic convert_clock_enable;
  logic video_clock_enable;
  logic regs_clock_enable;
  logic convert_gated_clk;
  logic vid_gated_clk;
  logic regs_gated_clk;

  ppi_clock_gate u_convert_gate (
    .clk         (core_root_clk),
    .enable      (convert_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (convert_gated_clk)
  );

  ppi_clock_gate u_video_gate (
    .clk         (vid_root_clk),
    .enable      (video_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (vid_gated_clk)
  );

  ppi_clock_gate u_regs_gate (
    .clk         (core_root_clk),
    .enable      (regs_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (regs_gated_clk)
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[TOP_OWN_SCAN_CHAINS-1:0] = '0;

  // video receiver and spoke buffers
  logic [1:0]                       ram_write_enable;
  logic [SPOKE_ADDR_BITS-1:0]       ram_write_address;
  logic [31:0]                      ram_write_data;
  logic [1:0]                       ram_read_enable;
  logic [SPOKE_ADDR_BITS-1:0]       ram_read_address;
  logic [1:0][31:0]                 ram_read_data;
  logic                             spoke_toggle;
  logic [1:0][ANGLE_BITS-1:0]       spoke_azimuth;
  logic [1:0][ANGLE_BITS-1:0]       spoke_heading;
  logic                             release_toggle;
  logic                             setup_in_reset;
  logic                             vid_in_reset;
  logic                             drop_toggle;

  ppi_video_rx u_video_rx (
    .vid_clk            (vid_root_clk),
    .vid_gated_clk      (vid_gated_clk),
    .vid_rst_n          (vid_sync_rst_n),
    .video_clock_enable (video_clock_enable),
    .vid_tdata          (vid_tdata),
    .vid_tvalid         (vid_tvalid),
    .vid_tready         (vid_tready),
    .vid_tlast          (vid_tlast),
    .vid_tuser          (vid_tuser),
    .ram_write_enable   (ram_write_enable),
    .ram_write_address  (ram_write_address),
    .ram_write_data     (ram_write_data),
    .spoke_toggle       (spoke_toggle),
    .spoke_azimuth      (spoke_azimuth),
    .spoke_heading      (spoke_heading),
    .release_toggle     (release_toggle),
    .core_in_reset      (setup_in_reset),
    .vid_in_reset       (vid_in_reset),
    .drop_toggle        (drop_toggle)
  );

  ppi_spoke_ram u_spoke_ram0 (
    .scan_en       (scan_en),
    .write_clk     (vid_gated_clk),
    .write_enable  (ram_write_enable[0]),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .read_clk      (convert_gated_clk),
    .read_enable   (ram_read_enable[0]),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data[0])
  );

  ppi_spoke_ram u_spoke_ram1 (
    .scan_en       (scan_en),
    .write_clk     (vid_gated_clk),
    .write_enable  (ram_write_enable[1]),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .read_clk      (convert_gated_clk),
    .read_enable   (ram_read_enable[1]),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data[1])
  );

  // registers and committed settings
  logic                             convert_enable;
  logic                             readout_enable;
  logic                             recenter_request;
  logic [IMAGE_BITS-1:0]            staged_origin_x;
  logic [IMAGE_BITS-1:0]            staged_origin_y;
  logic                             settings_load;
  logic [15:0]                      offset_x;
  logic [15:0]                      offset_y;
  logic [15:0]                      translation_x;
  logic [15:0]                      translation_y;
  logic [15:0]                      range_step;
  logic                             north_up;
  logic [SAMPLE_INDEX_BITS-1:0]     gap_start;
  logic [SAMPLE_BITS-1:0]           threshold;
  logic [15:0]                      decay_interval;
  logic [3:0]                       decay_step;
  logic                             regs_in_reset;
  logic                             ring_in_reset;
  logic                             request_toggle;
  logic [6:0]                       request_register;
  logic                             request_write;
  logic [31:0]                      request_data;
  logic                             acknowledge_toggle;
  logic                             acknowledge_error;
  logic [31:0]                      acknowledge_data;

  // status between the conversion units
  logic                             walker_busy;
  logic                             spoke_pending;
  logic                             spoke_done;
  logic [15:0]                      spoke_cycles;
  logic                             spoke_waited;
  logic                             spoke_count_increment;
  logic                             drop_count_increment;
  logic                             clear_busy;
  logic                             recenter_pending;
  logic                             switch_empty;
  logic [BANKS-1:0]                 bank_idle;

  ppi_regs u_regs (
    .core_clk              (core_root_clk),
    .regs_gated_clk        (regs_gated_clk),
    .core_rst_n            (core_sync_rst_n),
    .regs_clock_enable     (regs_clock_enable),
    .convert_clock_enable  (convert_clock_enable),
    .core_in_reset         (regs_in_reset),
    .request_toggle        (request_toggle),
    .request_register      (request_register),
    .request_write         (request_write),
    .request_data          (request_data),
    .ring_in_reset         (ring_in_reset),
    .acknowledge_toggle    (acknowledge_toggle),
    .acknowledge_error     (acknowledge_error),
    .acknowledge_data      (acknowledge_data),
    .convert_enable        (convert_enable),
    .readout_enable        (readout_enable),
    .recenter_request      (recenter_request),
    .staged_origin_x       (staged_origin_x),
    .staged_origin_y       (staged_origin_y),
    .settings_load         (settings_load),
    .offset_x              (offset_x),
    .offset_y              (offset_y),
    .translation_x         (translation_x),
    .translation_y         (translation_y),
    .range_step            (range_step),
    .north_up              (north_up),
    .gap_start             (gap_start),
    .threshold             (threshold),
    .decay_interval        (decay_interval),
    .decay_step            (decay_step),
    .walker_busy           (spoke_pending),
    .clear_busy            (clear_busy),
    .recenter_pending      (recenter_pending),
    .bank_idle             (bank_idle),
    .switch_empty          (switch_empty),
    .spoke_count_increment (spoke_count_increment),
    .drop_count_increment  (drop_count_increment),
    .spoke_done            (spoke_done),
    .spoke_cycles          (spoke_cycles),
    .spoke_waited          (spoke_waited),
    .spoke_toggle          (spoke_toggle),
    .drop_toggle           (drop_toggle),
    .vid_in_reset          (vid_in_reset)
  );

  ppi_ring_node u_ring_node (
    .ring_clk           (ring_root_clk),
    .ring_rst_n         (ring_sync_rst_n),
    .ring_rx_valid      (ring_rx_valid),
    .ring_rx_data       (ring_rx_data),
    .ring_tx_valid      (ring_tx_valid),
    .ring_tx_data       (ring_tx_data),
    .request_toggle     (request_toggle),
    .request_register   (request_register),
    .request_write      (request_write),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_error  (acknowledge_error),
    .acknowledge_data   (acknowledge_data),
    .core_in_reset      (regs_in_reset),
    .ring_in_reset      (ring_in_reset)
  );

  // spoke setup
  logic                             desc_valid;
  logic                             desc_ready;
  logic                             desc_buffer;
  logic [15:0]                      desc_x0;
  logic [15:0]                      desc_y0;
  logic [TRIG_BITS-1:0]             desc_dx;
  logic [TRIG_BITS-1:0]             desc_dy;
  logic [TRIG_BITS-1:0]             desc_gap_dx;
  logic [TRIG_BITS-1:0]             desc_gap_dy;
  logic                             desc_gap_enable;
  logic [SAMPLE_INDEX_BITS-1:0]     desc_gap_start;
  logic [SAMPLE_BITS-1:0]           desc_threshold;
  logic                             desc_clear_first;
  logic                             buffer_release;
  logic                             setup_hold;
  logic                             setup_busy;

  ppi_spoke_setup u_spoke_setup (
    .core_clk              (convert_gated_clk),
    .core_rst_n            (core_sync_rst_n),
    .spoke_toggle          (spoke_toggle),
    .spoke_azimuth         (spoke_azimuth),
    .spoke_heading         (spoke_heading),
    .drop_toggle           (drop_toggle),
    .vid_in_reset          (vid_in_reset),
    .release_toggle        (release_toggle),
    .core_in_reset         (setup_in_reset),
    .convert_enable        (convert_enable),
    .setup_hold            (setup_hold),
    .offset_x              (offset_x),
    .offset_y              (offset_y),
    .translation_x         (translation_x),
    .translation_y         (translation_y),
    .range_step            (range_step),
    .north_up              (north_up),
    .gap_start             (gap_start),
    .threshold             (threshold),
    .desc_valid            (desc_valid),
    .desc_ready            (desc_ready),
    .desc_buffer           (desc_buffer),
    .desc_x0               (desc_x0),
    .desc_y0               (desc_y0),
    .desc_dx               (desc_dx),
    .desc_dy               (desc_dy),
    .desc_gap_dx           (desc_gap_dx),
    .desc_gap_dy           (desc_gap_dy),
    .desc_gap_enable       (desc_gap_enable),
    .desc_gap_start        (desc_gap_start),
    .desc_threshold        (desc_threshold),
    .desc_clear_first      (desc_clear_first),
    .buffer_release        (buffer_release),
    .setup_busy            (setup_busy),
    .spoke_count_increment (spoke_count_increment),
    .drop_count_increment  (drop_count_increment)
  );

  // A spoke counts as busy from the end of its setup until its walk ends.
  assign spoke_pending = walker_busy | desc_valid;

  // walker
  logic [IMAGE_BITS-1:0]            applied_x;
  logic [IMAGE_BITS-1:0]            applied_y;
  logic                             walker_hold;
  logic                             clear_request;
  logic                             clear_done;
  logic [1:0]                       lane_valid;
  logic [1:0][1:0]                  lane_partition;
  logic [1:0][TAG_BITS-1:0]         lane_tag;
  logic [1:0][3:0]                  lane_nibble;
  logic [1:0][PIXEL_BITS-1:0]       lane_value;
  logic [1:0]                       lane_ready;

  ppi_walker u_walker (
    .core_clk         (convert_gated_clk),
    .core_rst_n       (core_sync_rst_n),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_buffer      (desc_buffer),
    .desc_x0          (desc_x0),
    .desc_y0          (desc_y0),
    .desc_dx          (desc_dx),
    .desc_dy          (desc_dy),
    .desc_gap_dx      (desc_gap_dx),
    .desc_gap_dy      (desc_gap_dy),
    .desc_gap_enable  (desc_gap_enable),
    .desc_gap_start   (desc_gap_start),
    .desc_threshold   (desc_threshold),
    .desc_clear_first (desc_clear_first),
    .buffer_release   (buffer_release),
    .ram_read_enable  (ram_read_enable),
    .ram_read_address (ram_read_address),
    .ram_read_data    (ram_read_data),
    .origin_x         (applied_x),
    .origin_y         (applied_y),
    .walker_hold      (walker_hold),
    .clear_request    (clear_request),
    .clear_done       (clear_done),
    .lane_valid       (lane_valid),
    .lane_partition   (lane_partition),
    .lane_tag         (lane_tag),
    .lane_nibble      (lane_nibble),
    .lane_value       (lane_value),
    .lane_ready       (lane_ready),
    .walker_busy      (walker_busy),
    .spoke_done       (spoke_done),
    .spoke_cycles     (spoke_cycles),
    .spoke_waited     (spoke_waited)
  );

  // update switch
  logic [BANKS-1:0]                 upd_valid;
  logic [BANKS-1:0][TAG_BITS-1:0]   upd_word;
  logic [BANKS-1:0][3:0]            upd_nibble;
  logic [BANKS-1:0][PIXEL_BITS-1:0] upd_value;
  logic [BANKS-1:0]                 upd_credit;
  logic [BANKS-1:0]                 upd_valid_next;

  ppi_update_switch u_update_switch (
    .core_clk       (convert_gated_clk),
    .core_rst_n     (core_sync_rst_n),
    .lane_valid     (lane_valid),
    .lane_partition (lane_partition),
    .lane_tag       (lane_tag),
    .lane_nibble    (lane_nibble),
    .lane_value     (lane_value),
    .lane_ready     (lane_ready),
    .upd_valid      (upd_valid),
    .upd_word       (upd_word),
    .upd_nibble     (upd_nibble),
    .upd_value      (upd_value),
    .upd_credit     (upd_credit),
    .upd_valid_next (upd_valid_next),
    .switch_empty   (switch_empty)
  );

  // sweep control
  logic                             readout_hold;
  logic                             readout_stopped;
  logic [BANKS-1:0]                 swp_valid;
  logic [BANKS-1:0][1:0]            swp_op;
  logic [BANKS-1:0][TAG_BITS-1:0]   swp_word;
  logic [BANKS-1:0][15:0]           swp_arg;
  logic [BANKS-1:0]                 swp_credit;
  logic [BANKS-1:0]                 swp_valid_next;

  ppi_sweep_ctrl u_sweep_ctrl (
    .core_clk         (convert_gated_clk),
    .core_rst_n       (core_sync_rst_n),
    .recenter_request (recenter_request),
    .staged_origin_x  (staged_origin_x),
    .staged_origin_y  (staged_origin_y),
    .settings_load    (settings_load),
    .decay_interval   (decay_interval),
    .decay_step       (decay_step),
    .applied_x        (applied_x),
    .applied_y        (applied_y),
    .setup_hold       (setup_hold),
    .setup_busy       (setup_busy),
    .walker_hold      (walker_hold),
    .walker_busy      (walker_busy),
    .clear_request    (clear_request),
    .clear_done       (clear_done),
    .readout_hold     (readout_hold),
    .readout_stopped  (readout_stopped),
    .switch_empty     (switch_empty),
    .swp_valid        (swp_valid),
    .swp_op           (swp_op),
    .swp_word         (swp_word),
    .swp_arg          (swp_arg),
    .swp_credit       (swp_credit),
    .swp_valid_next   (swp_valid_next),
    .bank_idle        (bank_idle),
    .clear_busy       (clear_busy),
    .recenter_pending (recenter_pending)
  );

  // readout, core side below its gate
  logic                             readout_clock_enable;
  logic                             readout_gated_clk;
  logic                             readout_activity;
  logic [BANKS-1:0]                 rd_valid;
  logic [BANKS-1:0]                 rd_valid_next;
  logic [BANKS-1:0][TAG_BITS-1:0]   rd_word;
  logic [BANKS-1:0]                 rd_credit;
  logic [BANKS-1:0]                 rd_resp_valid;
  logic [BANKS-1:0][WORD_BITS-1:0]  rd_resp_data;

  ppi_clock_gate u_readout_gate (
    .clk         (core_root_clk),
    .enable      (readout_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (readout_gated_clk)
  );

  ppi_readout u_readout (
    .core_clk          (core_root_clk),
    .readout_gated_clk (readout_gated_clk),
    .core_rst_n        (core_sync_rst_n),
    .pix_clk           (pix_root_clk),
    .pix_rst_n         (pix_sync_rst_n),
    .readout_enable    (readout_enable),
    .readout_hold      (readout_hold),
    .origin_x          (applied_x),
    .origin_y          (applied_y),
    .readout_stopped   (readout_stopped),
    .readout_activity  (readout_activity),
    .rd_valid          (rd_valid),
    .rd_valid_next     (rd_valid_next),
    .rd_word           (rd_word),
    .rd_credit         (rd_credit),
    .rd_resp_valid     (rd_resp_valid),
    .rd_resp_data      (rd_resp_data),
    .pix_tdata         (pix_tdata),
    .pix_tvalid        (pix_tvalid),
    .pix_tready        (pix_tready),
    .pix_tlast         (pix_tlast),
    .pix_tuser         (pix_tuser)
  );

  // partition and readout clock enables
  logic [BANKS-1:0]                 bank_clock_enable;
  logic [BANKS-1:0]                 bank_gated_clk;

  ppi_bank_wake u_bank_wake (
    .core_clk             (core_root_clk),
    .core_rst_n           (core_sync_rst_n),
    .upd_valid            (upd_valid),
    .upd_valid_next       (upd_valid_next),
    .upd_credit           (upd_credit),
    .swp_valid            (swp_valid),
    .swp_valid_next       (swp_valid_next),
    .swp_credit           (swp_credit),
    .rd_valid             (rd_valid),
    .rd_valid_next        (rd_valid_next),
    .rd_credit            (rd_credit),
    .rd_resp_valid        (rd_resp_valid),
    .bank_idle            (bank_idle),
    .readout_activity     (readout_activity),
    .bank_clock_enable    (bank_clock_enable),
    .readout_clock_enable (readout_clock_enable)
  );

  // partition clock gates at the core root
  ppi_clock_gate u_bank0_gate (
    .clk         (core_root_clk),
    .enable      (bank_clock_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (bank_gated_clk[0])
  );

  ppi_clock_gate u_bank1_gate (
    .clk         (core_root_clk),
    .enable      (bank_clock_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (bank_gated_clk[1])
  );

  ppi_clock_gate u_bank2_gate (
    .clk         (core_root_clk),
    .enable      (bank_clock_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (bank_gated_clk[2])
  );

  ppi_clock_gate u_bank3_gate (
    .clk         (core_root_clk),
    .enable      (bank_clock_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (bank_gated_clk[3])
  );

`ifndef SYNTHESIS
  // check that a closed gate drops no edge that a port needs
  // The gate's latch holds the enable of the cycle before each edge, so a low enable sampled here means that this
  // edge is dropped. A valid needs the edge that captures it and the next one, which passes it on from the
  // partition's input register. A partition also needs edges while it owes a read response, and a credit, a
  // response or a low bank_idle would stay frozen.
  // The checks start after the first core reset, since no register holds a defined value before it.
  logic [BANKS-1:0] valid_held;
  int unsigned      responses_owed [BANKS];
  bit               gate_reset_seen = 1'b0;

  always @(posedge core_root_clk or negedge core_sync_rst_n) begin
    if (!core_sync_rst_n) begin
      valid_held <= '0;
      gate_reset_seen <= 1'b1;
      for (int b = 0; b < BANKS; b++) begin
        responses_owed[b] <= 0;
      end
    end else if (gate_reset_seen) begin
      valid_held <= upd_valid | swp_valid | rd_valid;
      for (int b = 0; b < BANKS; b++) begin
        responses_owed[b] <= responses_owed[b] + rd_valid[b] - rd_resp_valid[b];
        if (!bank_clock_enable[b] && !scan_en) begin
          assert (!upd_valid[b] && !swp_valid[b] && !rd_valid[b] && !valid_held[b])
            else $error("partition gate: partition %0d drops an edge that a valid needs", b);
          assert (!upd_credit[b] && !swp_credit[b] && !rd_credit[b] && !rd_resp_valid[b] && bank_idle[b] &&
                  (responses_owed[b] == 0))
            else $error("partition gate: partition %0d stops with a credit, a response or bank_idle low", b);
        end
      end
      if (!readout_clock_enable && !scan_en) begin
        assert ((rd_valid == '0) && (rd_credit == '0) && (rd_resp_valid == '0))
          else $error("readout gate: the readout drops the edge of a read request, credit or response");
      end
    end
  end
`endif

  // partitions
  ppi_bank u_bank0 (
    .core_clk      (bank_gated_clk[0]),
    .core_rst_n    (core_sync_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_OWN_SCAN_CHAINS + 0 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_OWN_SCAN_CHAINS + 0 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .upd_valid     (upd_valid[0]),
    .upd_word      (upd_word[0]),
    .upd_nibble    (upd_nibble[0]),
    .upd_value     (upd_value[0]),
    .upd_credit    (upd_credit[0]),
    .swp_valid     (swp_valid[0]),
    .swp_op        (swp_op[0]),
    .swp_word      (swp_word[0]),
    .swp_arg       (swp_arg[0]),
    .swp_credit    (swp_credit[0]),
    .rd_valid      (rd_valid[0]),
    .rd_word       (rd_word[0]),
    .rd_credit     (rd_credit[0]),
    .rd_resp_valid (rd_resp_valid[0]),
    .rd_resp_data  (rd_resp_data[0]),
    .bank_idle     (bank_idle[0])
  );

  ppi_bank u_bank1 (
    .core_clk      (bank_gated_clk[1]),
    .core_rst_n    (core_sync_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_OWN_SCAN_CHAINS + 1 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_OWN_SCAN_CHAINS + 1 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .upd_valid     (upd_valid[1]),
    .upd_word      (upd_word[1]),
    .upd_nibble    (upd_nibble[1]),
    .upd_value     (upd_value[1]),
    .upd_credit    (upd_credit[1]),
    .swp_valid     (swp_valid[1]),
    .swp_op        (swp_op[1]),
    .swp_word      (swp_word[1]),
    .swp_arg       (swp_arg[1]),
    .swp_credit    (swp_credit[1]),
    .rd_valid      (rd_valid[1]),
    .rd_word       (rd_word[1]),
    .rd_credit     (rd_credit[1]),
    .rd_resp_valid (rd_resp_valid[1]),
    .rd_resp_data  (rd_resp_data[1]),
    .bank_idle     (bank_idle[1])
  );

  ppi_bank u_bank2 (
    .core_clk      (bank_gated_clk[2]),
    .core_rst_n    (core_sync_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_OWN_SCAN_CHAINS + 2 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_OWN_SCAN_CHAINS + 2 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .upd_valid     (upd_valid[2]),
    .upd_word      (upd_word[2]),
    .upd_nibble    (upd_nibble[2]),
    .upd_value     (upd_value[2]),
    .upd_credit    (upd_credit[2]),
    .swp_valid     (swp_valid[2]),
    .swp_op        (swp_op[2]),
    .swp_word      (swp_word[2]),
    .swp_arg       (swp_arg[2]),
    .swp_credit    (swp_credit[2]),
    .rd_valid      (rd_valid[2]),
    .rd_word       (rd_word[2]),
    .rd_credit     (rd_credit[2]),
    .rd_resp_valid (rd_resp_valid[2]),
    .rd_resp_data  (rd_resp_data[2]),
    .bank_idle     (bank_idle[2])
  );

  ppi_bank u_bank3 (
    .core_clk      (bank_gated_clk[3]),
    .core_rst_n    (core_sync_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_OWN_SCAN_CHAINS + 3 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_OWN_SCAN_CHAINS + 3 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .upd_valid     (upd_valid[3]),
    .upd_word      (upd_word[3]),
    .upd_nibble    (upd_nibble[3]),
    .upd_value     (upd_value[3]),
    .upd_credit    (upd_credit[3]),
    .swp_valid     (swp_valid[3]),
    .swp_op        (swp_op[3]),
    .swp_word      (swp_word[3]),
    .swp_arg       (swp_arg[3]),
    .swp_credit    (swp_credit[3]),
    .rd_valid      (rd_valid[3]),
    .rd_word       (rd_word[3]),
    .rd_credit     (rd_credit[3]),
    .rd_resp_valid (rd_resp_valid[3]),
    .rd_resp_data  (rd_resp_data[3]),
    .bank_idle     (bank_idle[3])
  );

endmodule
