// ============================================================================
// kangra_hds.sv : receive header-data split engine, top level
// ============================================================================

module kangra_hds
  import kangra_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 152
) (
  input  logic         core_clk,
  input  logic         host_clk,
  input  logic         core_rst_n,
  input  logic         host_rst_n,

  input  logic         mac_rx_tvalid,
  output logic         mac_rx_tready,
  input  logic [511:0] mac_rx_tdata,
  input  logic [63:0]  mac_rx_tkeep,
  input  logic         mac_rx_tlast,
  input  logic [7:0]   mac_rx_tuser,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [7:0]   axi_awid,
  output logic [63:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [7:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  output logic         ntf_valid,
  input  logic         ntf_ready,
  output logic         ntf_desc_valid,
  output logic [127:0] ntf_desc,
  output logic         ntf_data_valid,
  output logic [511:0] ntf_data,
  output logic         ntf_data_last,
  input  logic [7:0]   ntf_credit,

  input  logic         hlink_valid,
  output logic         hlink_ready,
  input  logic [63:0]  hlink_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  localparam int FRAME_BITS = 5;

  // ===========================================================================
  // Resets and scan
  // ===========================================================================

  logic core_reset;
  logic host_reset;

  kangra_reset_sync u_core_reset_sync (
    .clock      (core_clk),
    .reset_n_in (core_rst_n),
    .test_mode  (test_mode),
    .reset_out  (core_reset)
  );

  kangra_reset_sync u_host_reset_sync (
    .clock      (host_clk),
    .reset_n_in (host_rst_n),
    .test_mode  (test_mode),
    .reset_out  (host_reset)
  );

  // The core reset also gets a host_clk synchronizer, which closes the host
  // link at the first host edge of a core reset.
  logic core_reset_host;

  kangra_reset_sync u_core_host_reset_sync (
    .clock      (host_clk),
    .reset_n_in (core_rst_n),
    .test_mode  (test_mode),
    .reset_out  (core_reset_host)
  );

  // Chains are stitched after synthesis. The ports stand here so that the
  // RTL, the netlist and the abstract agree.
  logic [31:0] scan_unused;

  assign scan_unused = scan_in;
  assign scan_out    = 32'd0;

  // ===========================================================================
  // Ingress to the units
  // ===========================================================================

  logic         alloc_valid;
  logic [7:0]   alloc_tag;
  logic [3:0]   alloc_generation;
  logic [7:0]   alloc_slot;
  logic [2:0]   alloc_group;
  logic [2:0]   alloc_pool;
  logic [5:0]   alloc_queue;

  logic         next_beat_load;
  logic [511:0] next_beat_data;

  logic         beat_valid;
  logic [511:0] beat_data;
  logic         beat_first;
  logic         beat_last;
  logic [7:0]   beat_index;
  logic [7:0]   beat_slot;

  logic         status_valid;
  logic [7:0]   status_tag;
  logic         status_error;
  logic [13:0]  status_length;

  logic [23:0]  page_offsets;
  logic         config_valid;
  logic [127:0] config_descriptor;
  logic         config_ready;

  logic         tag_available;
  logic [7:0]   free_tag;
  logic [3:0]   free_generation;
  logic         slot_available;
  logic [7:0]   free_slot;
  logic         staging_ready;

  // ===========================================================================
  // Parser, tracker and egress
  // ===========================================================================

  logic         header_valid;
  logic [7:0]   header_tag;
  logic [3:0]   header_generation;
  logic [7:0]   header_slot;
  logic [2:0]   header_group;
  logic [2:0]   header_pool;
  logic [5:0]   header_queue;
  logic [7:0]   header_length;

  logic         message_valid;
  logic         message_kind;
  logic [7:0]   message_tag;
  logic [2:0]   message_group;
  logic [127:0] message_descriptor;
  logic         message_ready;

  logic         commit_valid;
  logic [7:0]   commit_tag;
  logic         message_commit_valid;
  logic         message_commit_kind;
  logic [7:0]   message_commit_tag;
  logic         release_valid;
  logic [7:0]   release_tag;
  logic         message_release_valid;
  logic         message_release_kind;
  logic [7:0]   message_release_tag;
  logic         bounce_valid;
  logic [7:0]   bounce_tag;
  logic [7:0]   credit_mask;
  logic         poison_room;

  logic         ack_valid;
  logic [7:0]   ack_tag;
  logic [3:0]   ack_generation;
  logic         ack_drop;

  // ===========================================================================
  // Header store read pipeline
  // ===========================================================================

  localparam int READ_QUEUE_DEPTH = 6;
  localparam int NOTICE_BITS      = DESC_POOL_LSB + 3;
  localparam int FLIGHT_POINTS    = READ_QUEUE_DEPTH + 2;

  logic                          read_valid;
  logic                          read_first;
  logic                          read_last;
  logic [7:0]                    read_slot;
  logic [NOTICE_BITS-1:0]        read_notice;
  logic                          read_credit;
  logic                          transit_valid;
  logic                          transit_first;
  logic                          transit_last;
  logic [NOTICE_BITS-1:0]        transit_notice;
  logic [511:0]                  transit_data;
  logic                          skid_full;
  logic                          queue_drop_valid;
  logic [7:0]                    queue_drop_slot;
  logic                          arrival_drop_valid;
  logic [7:0]                    arrival_drop_slot;
  logic [FLIGHT_POINTS-1:0]      flight_valid;
  logic [FLIGHT_POINTS-1:0][7:0] flight_tag;

  // ===========================================================================
  // Payload path
  // ===========================================================================

  logic         line_valid;
  logic [511:0] line_data;
  logic [8:0]   line_number;
  logic [FRAME_BITS-1:0] line_entry;
  logic [7:0]   line_index;
  logic         line_final;
  logic         line_token;
  logic [5:0]   line_shift;
  logic [7:0]   line_beats;
  logic         line_flush;
  logic [5:0]   line_tail;
  logic [2:0]   line_offset;

  logic         replay_valid;
  logic [FRAME_BITS-1:0] replay_entry;
  logic [8:0]   replay_number;
  logic [7:0]   replay_index;
  logic         retire_valid;

  logic         payload_valid;
  logic         payload_ready;
  logic [511:0] payload_data;
  logic         payload_last;
  logic         payload_end;
  logic [5:0]   payload_tail;

  logic         plan_valid;
  logic         plan_ready;
  logic         plan_empty;
  logic         plan_first;
  logic         plan_final;
  logic [6:0]   plan_beats;
  logic [13:0]  plan_length;
  logic [7:0]   plan_tag;
  logic [2:0]   plan_pool;
  logic [2:0]   plan_offset;

  logic         burst_valid;
  logic [7:0]   burst_tag;
  logic         burst_last;
  logic         empty_valid;
  logic [7:0]   empty_tag;
  logic         response_valid;
  logic [7:0]   response_tag;
  logic         response_error;
  logic         map_write_valid;
  logic [7:0]   map_write_tag;
  logic [127:0] map_write_data;

  // ===========================================================================
  // Page pools
  // ===========================================================================

  logic         take_valid;
  logic [2:0]   take_pool;
  logic         take_available;
  logic [27:0]  take_page;

  logic         return_valid;
  logic [2:0]   return_pool;
  logic [27:0]  return_page;
  logic         return_ready;

  logic         post_valid;
  logic [2:0]   post_pool;
  logic [27:0]  post_page;
  logic         post_ready;
  logic         post_drop;

  logic [7:0]   post_due;
  logic [7:0]   return_due;

  // ===========================================================================
  // Units
  // ===========================================================================

  kangra_ingress u_ingress (
    .clock             (core_clk),
    .reset             (core_reset),
    .test_enable       (scan_en),
    .mac_rx_tvalid     (mac_rx_tvalid),
    .mac_rx_tready     (mac_rx_tready),
    .mac_rx_tdata      (mac_rx_tdata),
    .mac_rx_tkeep      (mac_rx_tkeep),
    .mac_rx_tlast      (mac_rx_tlast),
    .mac_rx_tuser      (mac_rx_tuser),
    .tag_available     (tag_available),
    .free_tag          (free_tag),
    .free_generation   (free_generation),
    .slot_available    (slot_available),
    .free_slot         (free_slot),
    .staging_ready     (staging_ready),
    .alloc_valid       (alloc_valid),
    .alloc_tag         (alloc_tag),
    .alloc_generation  (alloc_generation),
    .alloc_slot        (alloc_slot),
    .alloc_group       (alloc_group),
    .alloc_pool        (alloc_pool),
    .alloc_queue       (alloc_queue),
    .next_beat_load    (next_beat_load),
    .next_beat_data    (next_beat_data),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_index        (beat_index),
    .beat_slot         (beat_slot),
    .status_valid      (status_valid),
    .status_tag        (status_tag),
    .status_error      (status_error),
    .status_length     (status_length),
    .page_offsets      (page_offsets),
    .config_valid      (config_valid),
    .config_descriptor (config_descriptor),
    .config_ready      (config_ready),
    .ack_drop          (ack_drop),
    .post_drop         (post_drop)
  );

  kangra_parser u_parser (
    .clock             (core_clk),
    .reset             (core_reset),
    .test_enable       (scan_en),
    .alloc_valid       (alloc_valid),
    .alloc_tag         (alloc_tag),
    .alloc_generation  (alloc_generation),
    .alloc_slot        (alloc_slot),
    .alloc_group       (alloc_group),
    .alloc_pool        (alloc_pool),
    .alloc_queue       (alloc_queue),
    .next_beat_load    (next_beat_load),
    .next_beat_data    (next_beat_data),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_index        (beat_index),
    .status_length     (status_length[7:0]),
    .header_valid      (header_valid),
    .header_tag        (header_tag),
    .header_generation (header_generation),
    .header_slot       (header_slot),
    .header_group      (header_group),
    .header_pool       (header_pool),
    .header_queue      (header_queue),
    .header_length     (header_length)
  );

  kangra_header_store #(
    .READ_QUEUE_DEPTH (READ_QUEUE_DEPTH)
  ) u_header_store (
    .clock              (core_clk),
    .reset              (core_reset),
    .test_enable        (scan_en),
    .slot_available     (slot_available),
    .free_slot          (free_slot),
    .alloc_valid        (alloc_valid),
    .alloc_slot         (alloc_slot),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_index         (beat_index),
    .beat_slot          (beat_slot),
    .read_valid         (read_valid),
    .read_first         (read_first),
    .read_last          (read_last),
    .read_slot          (read_slot),
    .read_notice        (read_notice),
    .read_credit        (read_credit),
    .transit_valid      (transit_valid),
    .transit_first      (transit_first),
    .transit_last       (transit_last),
    .transit_notice     (transit_notice),
    .transit_data       (transit_data),
    .skid_full          (skid_full),
    .queue_drop_valid   (queue_drop_valid),
    .queue_drop_slot    (queue_drop_slot),
    .arrival_drop_valid (arrival_drop_valid),
    .arrival_drop_slot  (arrival_drop_slot),
    .flight_valid       (flight_valid),
    .flight_tag         (flight_tag)
  );

  kangra_staging #(
    .FRAME_BITS (FRAME_BITS)
  ) u_staging (
    .clock             (core_clk),
    .reset             (core_reset),
    .test_enable       (scan_en),
    .alloc_valid       (alloc_valid),
    .alloc_tag         (alloc_tag),
    .alloc_pool        (alloc_pool),
    .page_offsets      (page_offsets),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .status_valid      (status_valid),
    .status_tag        (status_tag),
    .status_length     (status_length),
    .header_valid      (header_valid),
    .header_tag        (header_tag),
    .header_length     (header_length),
    .staging_ready     (staging_ready),
    .line_valid        (line_valid),
    .line_data         (line_data),
    .line_number       (line_number),
    .line_entry        (line_entry),
    .line_index        (line_index),
    .line_final        (line_final),
    .line_token        (line_token),
    .line_shift        (line_shift),
    .line_beats        (line_beats),
    .line_flush        (line_flush),
    .line_tail         (line_tail),
    .line_offset       (line_offset),
    .replay_valid      (replay_valid),
    .replay_entry      (replay_entry),
    .replay_number     (replay_number),
    .replay_index      (replay_index),
    .retire_valid      (retire_valid),
    .plan_valid        (plan_valid),
    .plan_ready        (plan_ready),
    .plan_empty        (plan_empty),
    .plan_first        (plan_first),
    .plan_final        (plan_final),
    .plan_beats        (plan_beats),
    .plan_length       (plan_length),
    .plan_tag          (plan_tag),
    .plan_pool         (plan_pool),
    .plan_offset       (plan_offset)
  );

  kangra_rotator #(
    .FRAME_BITS (FRAME_BITS)
  ) u_rotator (
    .clock             (core_clk),
    .reset             (core_reset),
    .test_enable       (scan_en),
    .line_valid        (line_valid),
    .line_data         (line_data),
    .line_number       (line_number),
    .line_entry        (line_entry),
    .line_index        (line_index),
    .line_final        (line_final),
    .line_token        (line_token),
    .line_shift        (line_shift),
    .line_beats        (line_beats),
    .line_flush        (line_flush),
    .line_tail         (line_tail),
    .line_offset       (line_offset),
    .replay_valid      (replay_valid),
    .replay_entry      (replay_entry),
    .replay_number     (replay_number),
    .replay_index      (replay_index),
    .retire_valid      (retire_valid),
    .payload_valid     (payload_valid),
    .payload_ready     (payload_ready),
    .payload_data      (payload_data),
    .payload_last      (payload_last),
    .payload_end       (payload_end),
    .payload_tail      (payload_tail)
  );

  kangra_axi_writer u_axi_writer (
    .clock             (core_clk),
    .reset             (core_reset),
    .test_enable       (scan_en),
    .payload_valid     (payload_valid),
    .payload_ready     (payload_ready),
    .payload_data      (payload_data),
    .payload_last      (payload_last),
    .payload_end       (payload_end),
    .payload_tail      (payload_tail),
    .plan_valid        (plan_valid),
    .plan_ready        (plan_ready),
    .plan_empty        (plan_empty),
    .plan_first        (plan_first),
    .plan_final        (plan_final),
    .plan_beats        (plan_beats),
    .plan_length       (plan_length),
    .plan_tag          (plan_tag),
    .plan_pool         (plan_pool),
    .plan_offset       (plan_offset),
    .take_valid        (take_valid),
    .take_pool         (take_pool),
    .take_available    (take_available),
    .take_page         (take_page),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awid          (axi_awid),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_awsize        (axi_awsize),
    .axi_awburst       (axi_awburst),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bid           (axi_bid),
    .axi_bresp         (axi_bresp),
    .burst_valid       (burst_valid),
    .burst_tag         (burst_tag),
    .burst_last        (burst_last),
    .empty_valid       (empty_valid),
    .empty_tag         (empty_tag),
    .response_valid    (response_valid),
    .response_tag      (response_tag),
    .response_error    (response_error),
    .map_write_valid   (map_write_valid),
    .map_write_tag     (map_write_tag),
    .map_write_data    (map_write_data)
  );

  kangra_page_pools u_page_pools (
    .clock             (core_clk),
    .reset             (core_reset),
    .test_enable       (scan_en),
    .post_valid        (post_valid),
    .post_pool         (post_pool),
    .post_page         (post_page),
    .post_ready        (post_ready),
    .post_drop         (post_drop),
    .return_valid      (return_valid),
    .return_pool       (return_pool),
    .return_page       (return_page),
    .return_ready      (return_ready),
    .take_valid        (take_valid),
    .take_pool         (take_pool),
    .take_available    (take_available),
    .take_page         (take_page),
    .post_due          (post_due),
    .return_due        (return_due)
  );

  kangra_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clock                 (core_clk),
    .reset                 (core_reset),
    .test_enable           (scan_en),
    .alloc_valid           (alloc_valid),
    .alloc_tag             (alloc_tag),
    .alloc_generation      (alloc_generation),
    .alloc_group           (alloc_group),
    .alloc_pool            (alloc_pool),
    .status_valid          (status_valid),
    .status_tag            (status_tag),
    .status_error          (status_error),
    .burst_valid           (burst_valid),
    .burst_tag             (burst_tag),
    .burst_last            (burst_last),
    .empty_valid           (empty_valid),
    .empty_tag             (empty_tag),
    .response_valid        (response_valid),
    .response_tag          (response_tag),
    .response_error        (response_error),
    .map_write_valid       (map_write_valid),
    .map_write_tag         (map_write_tag),
    .map_write_data        (map_write_data),
    .return_valid          (return_valid),
    .return_pool           (return_pool),
    .return_page           (return_page),
    .return_ready          (return_ready),
    .return_due            (return_due),
    .ack_valid             (ack_valid),
    .ack_tag               (ack_tag),
    .ack_generation        (ack_generation),
    .ack_drop              (ack_drop),
    .message_valid         (message_valid),
    .message_kind          (message_kind),
    .message_tag           (message_tag),
    .message_group         (message_group),
    .message_descriptor    (message_descriptor),
    .message_ready         (message_ready),
    .commit_valid          (commit_valid),
    .commit_tag            (commit_tag),
    .message_commit_valid  (message_commit_valid),
    .message_commit_kind   (message_commit_kind),
    .message_commit_tag    (message_commit_tag),
    .release_valid         (release_valid),
    .release_tag           (release_tag),
    .message_release_valid (message_release_valid),
    .message_release_kind  (message_release_kind),
    .message_release_tag   (message_release_tag),
    .bounce_valid          (bounce_valid),
    .bounce_tag            (bounce_tag),
    .credit_mask           (credit_mask),
    .poison_room           (poison_room),
    .tag_available         (tag_available),
    .free_tag              (free_tag),
    .free_generation       (free_generation)
  );

  kangra_egress #(
    .TRACKER_ENTRIES  (TRACKER_ENTRIES),
    .READ_QUEUE_DEPTH (READ_QUEUE_DEPTH)
  ) u_egress (
    .clock                 (core_clk),
    .reset                 (core_reset),
    .test_enable           (scan_en),
    .alloc_valid           (alloc_valid),
    .alloc_tag             (alloc_tag),
    .header_valid          (header_valid),
    .header_tag            (header_tag),
    .header_generation     (header_generation),
    .header_slot           (header_slot),
    .header_group          (header_group),
    .header_pool           (header_pool),
    .header_queue          (header_queue),
    .header_length         (header_length),
    .status_valid          (status_valid),
    .status_tag            (status_tag),
    .status_error          (status_error),
    .config_valid          (config_valid),
    .config_descriptor     (config_descriptor),
    .config_ready          (config_ready),
    .message_valid         (message_valid),
    .message_kind          (message_kind),
    .message_tag           (message_tag),
    .message_group         (message_group),
    .message_descriptor    (message_descriptor),
    .message_ready         (message_ready),
    .commit_valid          (commit_valid),
    .commit_tag            (commit_tag),
    .message_commit_valid  (message_commit_valid),
    .message_commit_kind   (message_commit_kind),
    .message_commit_tag    (message_commit_tag),
    .release_valid         (release_valid),
    .release_tag           (release_tag),
    .message_release_valid (message_release_valid),
    .message_release_kind  (message_release_kind),
    .message_release_tag   (message_release_tag),
    .bounce_valid          (bounce_valid),
    .bounce_tag            (bounce_tag),
    .credit_mask           (credit_mask),
    .poison_room           (poison_room),
    .ntf_valid             (ntf_valid),
    .ntf_ready             (ntf_ready),
    .ntf_desc_valid        (ntf_desc_valid),
    .ntf_desc              (ntf_desc),
    .ntf_data_valid        (ntf_data_valid),
    .ntf_data              (ntf_data),
    .ntf_data_last         (ntf_data_last),
    .ntf_credit            (ntf_credit),
    .read_valid            (read_valid),
    .read_first            (read_first),
    .read_last             (read_last),
    .read_slot             (read_slot),
    .read_notice           (read_notice),
    .read_credit           (read_credit),
    .transit_valid         (transit_valid),
    .transit_first         (transit_first),
    .transit_last          (transit_last),
    .transit_notice        (transit_notice),
    .transit_data          (transit_data),
    .skid_full             (skid_full),
    .queue_drop_valid      (queue_drop_valid),
    .queue_drop_slot       (queue_drop_slot),
    .arrival_drop_valid    (arrival_drop_valid),
    .arrival_drop_slot     (arrival_drop_slot),
    .flight_valid          (flight_valid),
    .flight_tag            (flight_tag)
  );

  kangra_host_link u_host_link (
    .core_clock      (core_clk),
    .core_reset      (core_reset),
    .host_clock      (host_clk),
    .host_reset      (host_reset),
    .core_reset_host (core_reset_host),
    .hlink_valid     (hlink_valid),
    .hlink_ready     (hlink_ready),
    .hlink_data      (hlink_data),
    .post_valid      (post_valid),
    .post_pool       (post_pool),
    .post_page       (post_page),
    .post_ready      (post_ready),
    .ack_valid       (ack_valid),
    .ack_tag         (ack_tag),
    .ack_generation  (ack_generation),
    .post_due        (post_due)
  );

endmodule
