// Shadow cascade cull unit: west zone, spine, slices and east zone.
// Beats taken on the west port are converted and boxed by the front and broadcast along the spine
// to every slice, whose pass bits return to the visibility assembler a fixed 11 cycles after the
// beat was taken. Batch control in the west zone tracks the two survivor banks, and the replay
// sequencer in the east zone sends each closed batch's survivors east over the credit link. Every
// signal between the two zones runs from a register to a register. Registers are reached from
// AHB-Lite on fab_clk through a four-phase bridge.
module scu_top
  import scu_pkg::*;
#(
  parameter int SLICES      = 8,
  parameter int SCAN_CHAINS = 2 * SLICES + 4
) (
  input  logic                   geo_clk,
  input  logic                   fab_clk,
  input  logic                   geo_rst_n,
  input  logic                   fab_rst_n,

  // West triangle input
  input  logic                   w_valid,
  output logic                   w_ready,
  input  logic [LANES-1:0]       w_tri_en,
  input  logic                   w_last,
  input  logic [POS_W-1:0]       w_pos,

  // East visibility output
  output logic [LANES-1:0]       e_vis_valid,
  output logic [LANES*8-1:0]     e_vis,
  output logic [INDEX_W-1:0]     e_vis_idx,

  // East replay output
  output logic [LANES-1:0]       e_rep_valid,
  output logic [2*INDEX_W-1:0]   e_rep_idx,
  output logic [5:0]             e_rep_casc,
  output logic                   e_rep_eob,
  input  logic [LANES-1:0]       e_rep_credit,

  // AHB-Lite
  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic                   hreadyout,
  output logic [31:0]            hrdata,
  output logic                   hresp,

  // Scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Resets
  logic top_rst_n;
  logic slice_rst_n;

  scu_reset_pipe u_reset_pipe (
    .clk         (geo_clk),
    .rst_n       (geo_rst_n),
    .top_rst_n   (top_rst_n),
    .slice_rst_n (slice_rst_n)
  );

  // Batch control
  logic                   take;
  logic                   tag_first;
  logic                   tag_last;
  logic                   tag_load;
  logic                   tag_bank;
  logic [BEAT_W-1:0]      tag_beat;
  logic [7:0]             enable;
  logic                   apply_pending;
  logic                   apply_taken;
  logic [7:0]             active_enable;
  logic                   batch_closed;
  logic                   mask_event;
  logic                   mask_bank;
  logic [7:0]             mask_value;
  logic                   full_event;
  logic                   full_bank;
  logic [WORD_ADDR_W-1:0] full_last_word;
  logic                   seq_popped;
  logic                   seq_eob_sent;
  logic                   seq_eob_bank;
  logic [1:0]             seq_reads_done;
  logic [1:0]             seq_survivors_sent;
  logic                   seq_busy;
  logic [5:0]             seq_credits;
  logic [3:0]             bank_states;
  logic [1:0]             queue_count;
  logic [1:0]             bank_read;
  logic                   eob_sent;
  logic [1:0]             survivors_sent;
  logic                   replay_busy;
  logic [5:0]             credits;

  scu_batch_ctrl u_batch_ctrl (
    .clk                (geo_clk),
    .rst_n              (top_rst_n),
    .w_valid            (w_valid),
    .w_last             (w_last),
    .w_ready            (w_ready),
    .take               (take),
    .tag_first          (tag_first),
    .tag_last           (tag_last),
    .tag_load           (tag_load),
    .tag_bank           (tag_bank),
    .tag_beat           (tag_beat),
    .enable             (enable),
    .apply_pending      (apply_pending),
    .apply_taken        (apply_taken),
    .active_enable      (active_enable),
    .batch_closed       (batch_closed),
    .mask_event         (mask_event),
    .mask_bank          (mask_bank),
    .mask_value         (mask_value),
    .full_event         (full_event),
    .full_bank          (full_bank),
    .full_last_word     (full_last_word),
    .seq_popped         (seq_popped),
    .seq_eob_sent       (seq_eob_sent),
    .seq_eob_bank       (seq_eob_bank),
    .seq_reads_done     (seq_reads_done),
    .seq_survivors_sent (seq_survivors_sent),
    .seq_busy           (seq_busy),
    .seq_credits        (seq_credits),
    .bank_states        (bank_states),
    .queue_count        (queue_count),
    .bank_read          (bank_read),
    .eob_sent           (eob_sent),
    .survivors_sent     (survivors_sent),
    .replay_busy        (replay_busy),
    .credits            (credits)
  );

  // Front
  logic [LANES-1:0]     launch_valid;
  logic                 launch_first;
  logic                 launch_last;
  logic                 launch_load;
  logic [LANES-1:0]     launch_keep;
  logic                 launch_bank;
  logic [BEAT_W-1:0]    launch_beat;
  logic [BOX_BUS_W-1:0] launch_box;

  scu_front u_front (
    .clk       (geo_clk),
    .rst_n     (top_rst_n),
    .take      (take),
    .w_tri_en  (w_tri_en),
    .w_pos     (w_pos),
    .tag_first (tag_first),
    .tag_last  (tag_last),
    .tag_load  (tag_load),
    .tag_bank  (tag_bank),
    .tag_beat  (tag_beat),
    .bx_valid  (launch_valid),
    .bx_first  (launch_first),
    .bx_last   (launch_last),
    .bx_load   (launch_load),
    .bx_keep   (launch_keep),
    .bx_bank   (launch_bank),
    .bx_beat   (launch_beat),
    .bx_box    (launch_box)
  );

  // Spine
  logic [LANES-1:0]              near_valid;
  logic                          near_first;
  logic                          near_last;
  logic                          near_load;
  logic [LANES-1:0]              near_keep;
  logic                          near_bank;
  logic [BEAT_W-1:0]             near_beat;
  logic [BOX_BUS_W-1:0]          near_box;
  logic [LANES-1:0]              far_valid;
  logic                          far_first;
  logic                          far_last;
  logic                          far_load;
  logic [LANES-1:0]              far_keep;
  logic                          far_bank;
  logic [BEAT_W-1:0]             far_beat;
  logic [BOX_BUS_W-1:0]          far_box;
  logic [LANES*SLICES-1:0]       slice_pass;
  logic [LANES*SLICES-1:0]       pass_aligned;
  logic [SLICES-1:0]             cf_sel;
  logic                          cf_we;
  logic                          cf_re;
  logic [CF_BUS_ADDR_W-1:0]      cf_addr;
  logic [CF_BUS_W-1:0]           cf_wdata;
  logic [SLICES-1:0]             slice_cf_sel;
  logic                          near_cf_we;
  logic                          near_cf_re;
  logic [CF_BUS_ADDR_W-1:0]      near_cf_addr;
  logic [CF_BUS_W-1:0]           near_cf_wdata;
  logic                          far_cf_we;
  logic                          far_cf_re;
  logic [CF_BUS_ADDR_W-1:0]      far_cf_addr;
  logic [CF_BUS_W-1:0]           far_cf_wdata;
  logic [CF_BUS_W*SLICES-1:0]    slice_rdata;
  logic [CF_BUS_W-1:0]           far_rdata;
  logic [CF_BUS_W-1:0]           near_rdata;
  logic [SLICES-1:0]             rp_start;
  logic [SLICES-1:0]             rp_go;
  logic                          rp_bank;
  logic [WORD_ADDR_W-1:0]        rp_last_word;
  logic [SLICES-1:0]             slice_rp_start;
  logic [SLICES-1:0]             slice_rp_go;
  logic                          near_rp_bank;
  logic [WORD_ADDR_W-1:0]        near_rp_last_word;
  logic                          far_rp_bank;
  logic [WORD_ADDR_W-1:0]        far_rp_last_word;
  logic [LANES*SLICES-1:0]       slice_rp_valid;
  logic [2*INDEX_W*SLICES-1:0]   slice_rp_idx;
  logic [SLICES-1:0]             slice_rp_done;
  logic [SLICES-1:0]             slice_rp_lastrd;
  logic [LANES-1:0]              rp_valid;
  logic [2*INDEX_W-1:0]          rp_idx;
  logic [SLICES-1:0]             rp_done;
  logic [SLICES-1:0]             rp_lastrd;

  scu_spine #(.SLICES(SLICES)) u_spine (
    .clk               (geo_clk),
    .rst_n             (top_rst_n),
    .launch_valid      (launch_valid),
    .launch_first      (launch_first),
    .launch_last       (launch_last),
    .launch_load       (launch_load),
    .launch_keep       (launch_keep),
    .launch_bank       (launch_bank),
    .launch_beat       (launch_beat),
    .launch_box        (launch_box),
    .near_valid        (near_valid),
    .near_first        (near_first),
    .near_last         (near_last),
    .near_load         (near_load),
    .near_keep         (near_keep),
    .near_bank         (near_bank),
    .near_beat         (near_beat),
    .near_box          (near_box),
    .far_valid         (far_valid),
    .far_first         (far_first),
    .far_last          (far_last),
    .far_load          (far_load),
    .far_keep          (far_keep),
    .far_bank          (far_bank),
    .far_beat          (far_beat),
    .far_box           (far_box),
    .slice_pass        (slice_pass),
    .pass_aligned      (pass_aligned),
    .cf_sel            (cf_sel),
    .cf_we             (cf_we),
    .cf_re             (cf_re),
    .cf_addr           (cf_addr),
    .cf_wdata          (cf_wdata),
    .slice_cf_sel      (slice_cf_sel),
    .near_cf_we        (near_cf_we),
    .near_cf_re        (near_cf_re),
    .near_cf_addr      (near_cf_addr),
    .near_cf_wdata     (near_cf_wdata),
    .far_cf_we         (far_cf_we),
    .far_cf_re         (far_cf_re),
    .far_cf_addr       (far_cf_addr),
    .far_cf_wdata      (far_cf_wdata),
    .slice_rdata       (slice_rdata),
    .far_rdata         (far_rdata),
    .near_rdata        (near_rdata),
    .rp_start          (rp_start),
    .rp_go             (rp_go),
    .rp_bank           (rp_bank),
    .rp_last_word      (rp_last_word),
    .slice_rp_start    (slice_rp_start),
    .slice_rp_go       (slice_rp_go),
    .near_rp_bank      (near_rp_bank),
    .near_rp_last_word (near_rp_last_word),
    .far_rp_bank       (far_rp_bank),
    .far_rp_last_word  (far_rp_last_word),
    .slice_rp_valid    (slice_rp_valid),
    .slice_rp_idx      (slice_rp_idx),
    .slice_rp_done     (slice_rp_done),
    .slice_rp_lastrd   (slice_rp_lastrd),
    .rp_valid          (rp_valid),
    .rp_idx            (rp_idx),
    .rp_done           (rp_done),
    .rp_lastrd         (rp_lastrd)
  );

  // Slices

  logic [3:0] slice_scan_in  [SLICES];
  logic [3:0] slice_scan_out [SLICES];

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
    localparam bit NEAR = (slice < NEAR_SLICES);

    scu_slice u_slice (
      .geo_clk      (geo_clk),
      .geo_rst_n    (slice_rst_n),
      .bx_valid     (NEAR ? near_valid : far_valid),
      .bx_first     (NEAR ? near_first : far_first),
      .bx_last      (NEAR ? near_last : far_last),
      .bx_load      (NEAR ? near_load : far_load),
      .bx_keep      (NEAR ? near_keep : far_keep),
      .bx_bank      (NEAR ? near_bank : far_bank),
      .bx_beat      (NEAR ? near_beat : far_beat),
      .bx_box       (NEAR ? near_box : far_box),
      .ps_pass      (slice_pass[slice * LANES +: LANES]),
      .cf_sel       (slice_cf_sel[slice]),
      .cf_we        (NEAR ? near_cf_we : far_cf_we),
      .cf_re        (NEAR ? near_cf_re : far_cf_re),
      .cf_addr      (NEAR ? near_cf_addr : far_cf_addr),
      .cf_wdata     (NEAR ? near_cf_wdata : far_cf_wdata),
      .cf_rdata     (slice_rdata[slice * CF_BUS_W +: CF_BUS_W]),
      .rp_start     (slice_rp_start[slice]),
      .rp_bank      (NEAR ? near_rp_bank : far_rp_bank),
      .rp_last_word (NEAR ? near_rp_last_word : far_rp_last_word),
      .rp_go        (slice_rp_go[slice]),
      .rp_valid     (slice_rp_valid[slice * LANES +: LANES]),
      .rp_idx       (slice_rp_idx[slice * 2 * INDEX_W +: 2 * INDEX_W]),
      .rp_done      (slice_rp_done[slice]),
      .rp_lastrd    (slice_rp_lastrd[slice]),
      .scan_en      (scan_en),
      .scan_in      (slice_scan_in[slice]),
      .scan_out     (slice_scan_out[slice])
    );
  end

  // Scan chains
  // Chain 4j + k runs through chain k of slice 2j and then of slice 2j + 1. The top's own
  // chains are stitched in the layout, so their outputs are tied here.
  for (genvar pair = 0; pair < SLICES / 2; pair++) begin : gen_scan_pair
    assign slice_scan_in[2 * pair]     = scan_in[4 * pair +: 4];
    assign slice_scan_in[2 * pair + 1] = slice_scan_out[2 * pair];
    assign scan_out[4 * pair +: 4]     = slice_scan_out[2 * pair + 1];
  end

  assign scan_out[2 * SLICES +: 4] = '0;

  // East zone
  logic [7:0] seen0;
  logic [7:0] seen1;

  scu_vis_assembler #(.SLICES(SLICES)) u_vis_assembler (
    .clk          (geo_clk),
    .rst_n        (top_rst_n),
    .far_valid    (far_valid),
    .far_first    (far_first),
    .far_bank     (far_bank),
    .far_beat     (far_beat),
    .pass_aligned (pass_aligned),
    .mask_event   (mask_event),
    .mask_bank    (mask_bank),
    .mask_value   (mask_value),
    .e_vis_valid  (e_vis_valid),
    .e_vis        (e_vis),
    .e_vis_idx    (e_vis_idx),
    .seen0        (seen0),
    .seen1        (seen1)
  );

  scu_replay_seq #(.SLICES(SLICES)) u_replay_seq (
    .clk            (geo_clk),
    .rst_n          (top_rst_n),
    .full_event     (full_event),
    .full_bank      (full_bank),
    .full_last_word (full_last_word),
    .seen0          (seen0),
    .seen1          (seen1),
    .rp_start       (rp_start),
    .rp_go          (rp_go),
    .rp_bank        (rp_bank),
    .rp_last_word   (rp_last_word),
    .rp_valid       (rp_valid),
    .rp_idx         (rp_idx),
    .rp_done        (rp_done),
    .rp_lastrd      (rp_lastrd),
    .e_rep_valid    (e_rep_valid),
    .e_rep_idx      (e_rep_idx),
    .e_rep_casc     (e_rep_casc),
    .e_rep_eob      (e_rep_eob),
    .e_rep_credit   (e_rep_credit),
    .popped         (seq_popped),
    .eob_sent       (seq_eob_sent),
    .eob_bank       (seq_eob_bank),
    .reads_done     (seq_reads_done),
    .survivors_sent (seq_survivors_sent),
    .busy           (seq_busy),
    .credits        (seq_credits)
  );

  // Register bridge
  logic        req;
  logic [11:2] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;

  scu_ahb_slave #(.SLICES(SLICES)) u_ahb_slave (
    .clk        (fab_clk),
    .rst_n      (fab_rst_n),
    .scan_en    (scan_en),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .req        (req),
    .hold_addr  (hold_addr),
    .hold_write (hold_write),
    .hold_wdata (hold_wdata),
    .ack        (ack),
    .ack_rdata  (ack_rdata),
    .ack_error  (ack_error),
    .geo_rst_n  (top_rst_n)
  );

  logic                 reg_write;
  logic [CF_ADDR_W-1:0] reg_addr;
  logic [CF_DATA_W-1:0] reg_wdata;
  logic [CF_DATA_W-1:0] reg_rdata;
  logic                 reg_unmapped;

  scu_reg_bridge #(
    .SLICES        (SLICES),
    .CF_ROUND_TRIP (CF_ROUND_TRIP)
  ) u_reg_bridge (
    .clk          (geo_clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .req          (req),
    .hold_addr    (hold_addr),
    .hold_write   (hold_write),
    .hold_wdata   (hold_wdata),
    .ack          (ack),
    .ack_rdata    (ack_rdata),
    .ack_error    (ack_error),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_unmapped (reg_unmapped),
    .cf_sel       (cf_sel),
    .cf_we        (cf_we),
    .cf_re        (cf_re),
    .cf_addr      (cf_addr),
    .cf_wdata     (cf_wdata),
    .far_rdata    (far_rdata),
    .near_rdata   (near_rdata)
  );

  scu_top_regs #(.SLICES(SLICES)) u_top_regs (
    .clk            (geo_clk),
    .rst_n          (top_rst_n),
    .write          (reg_write),
    .addr           (reg_addr),
    .wdata          (reg_wdata),
    .rdata          (reg_rdata),
    .unmapped       (reg_unmapped),
    .enable         (enable),
    .apply_pending  (apply_pending),
    .apply_taken    (apply_taken),
    .active_enable  (active_enable),
    .bank_states    (bank_states),
    .queue_count    (queue_count),
    .replay_busy    (replay_busy),
    .w_ready        (w_ready),
    .bank_read      (bank_read),
    .credits        (credits),
    .batch_closed   (batch_closed),
    .eob_sent       (eob_sent),
    .survivors_sent (survivors_sent)
  );

endmodule
