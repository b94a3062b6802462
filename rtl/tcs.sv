// Texture-clause fetch sequencer of one shader core.
module tcs #(
  parameter int WAVE_SLOTS = 32,
  localparam int SCAN_CHAINS = 64
) (
  input  logic          sclk,
  input  logic          fclk,
  input  logic          srst_n,
  input  logic          frst_n,

  // sequencer
  input  logic          seq_in_valid,
  output logic          seq_in_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  // bits 132:128 carry no field
  input  logic [159:0]  seq_in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          seq_wake_valid,
  output logic [15:0]   seq_wake_data,
  output logic          seq_rsp_valid,
  output logic [31:0]   seq_rsp_data,

  // register-file read
  output logic          rf_rd_req_valid,
  input  logic          rf_rd_req_ready,
  output logic [16:0]   rf_rd_req_addr,
  input  logic          rf_rd_valid,
  input  logic [1023:0] rf_rd_data,

  // register-file write
  output logic          rf_wr_valid,
  input  logic          rf_wr_ready,
  output logic [16:0]   rf_wr_addr,
  output logic [31:0]   rf_wr_mask,
  output logic [1023:0] rf_wr_data,

  // texture request
  output logic          tex_req_valid,
  output logic [1087:0] tex_req_data,
  input  logic          tex_credit,

  // texture return
  input  logic          tex_ret_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // the completion flag and the reserved bits are not read
  input  logic [1055:0] tex_ret_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // pass-through
  input  logic [543:0]  fab_in,
  output logic [543:0]  fab_out,

  // scan, stitched by the flow
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int SLOT_W = $clog2(WAVE_SLOTS);
  localparam int DESC_W = 25 + SLOT_W;
  localparam int DESC_DEPTH = 16;

  logic srst_sync;
  logic srst;
  logic frst;
  logic srst_late_q;
  logic port_late_q;
  logic port_block;

  // intake to slots and config
  logic [SLOT_W-1:0]          free_slot;
  logic                       free_any;
  logic [5:0]                 busy_count;
  logic                       header_valid;
  logic [5:0]                 header_wave;
  logic [15:0]                header_token;
  logic [2:0]                 header_last_word;
  logic                       words_valid;
  logic [SLOT_W-1:0]          words_slot;
  logic [5:0]                 words_beats;
  logic                       words_last;
  logic                       words_first;
  logic [16:0]                words_gather;
  logic                       config_valid;
  logic                       config_write;
  logic [7:0]                 config_address;
  logic [31:0]                config_data;

  // fetch-word SRAMs
  logic                       fetch_issue;
  logic [1:0][7:0]            fetch_issue_address;
  logic                       fetch_read;
  logic                       fetch_bank;
  logic [7:0]                 fetch_read_address;
  logic                       fetch_granted;
  logic [1:0]                 fetch_enable;
  logic                       fetch_write;
  logic [1:0][7:0]            fetch_address;
  logic [1:0][63:0]           fetch_write_data;
  logic [1:0][63:0]           fetch_read_data;

  // config
  logic                       issue_enable;
  logic [6:0]                 credit_limit;
  logic                       credit_load;
  logic [6:0]                 credit_load_value;
  logic [6:0]                 credit_level;
  logic [8:0]                 free_tags;
  logic                       credit_overflow;

  // slot table
  logic [WAVE_SLOTS-1:0]       gather_wanted;
  logic [WAVE_SLOTS-1:0]       slot_gradient;
  logic [WAVE_SLOTS-1:0][5:0]  slot_wave;
  logic [WAVE_SLOTS-1:0][15:0] slot_registers;
  logic [WAVE_SLOTS-1:0][2:0]  slot_group;
  logic [WAVE_SLOTS-1:0]       gather_pick;
  logic                        rows_valid;
  logic [SLOT_W-1:0]           rows_slot;
  logic [5:0]                  rows_first;
  logic [5:0]                  rows_second;
  logic                        rows_pair;
  logic                        answer_valid;
  logic [5:0]                  answer_row;
  logic [WAVE_SLOTS-1:0]       issue_ready;
  logic [WAVE_SLOTS-1:0]       slot_second;
  logic [WAVE_SLOTS-1:0][5:0]  issue_row;
  logic [WAVE_SLOTS-1:0][2:0]  slot_word;
  logic [WAVE_SLOTS-1:0]       issue_grant;

  // gather buffer
  logic                       gather_beat_ok;
  logic                       gather_pair_ok;
  logic                       gather_read;
  logic [5:0]                 gather_read_row;
  logic                       row_free_valid;
  logic [5:0]                 row_free_row;
  logic                       gather_enable;
  logic                       gather_write;
  logic [5:0]                 gather_address;
  logic [1023:0]              gather_write_data;
  logic [1023:0]              gather_read_data;

  // sent beats and returns
  logic                       sent_valid;
  logic [7:0]                 sent_tag;
  logic [DESC_W-1:0]          sent_desc;
  logic                       sent_pair;
  logic                       sent_second;
  logic                       desc_pop;
  logic                       return_busy;
  logic                       returned_valid;
  logic [7:0]                 returned_tag;
  logic                       returned_pop;
  logic                       tag_take;
  logic [7:0]                 free_tag;
  logic                       free_ready;
  logic                       free_next_ready;
  logic                       ring_enable;
  logic                       ring_write;
  logic [5:0]                 ring_address;
  logic [31:0]                ring_write_data;
  logic [31:0]                ring_read_data;
  logic                       wb_read;
  logic                       ret_enable;
  logic                       ret_write;
  logic [7:0]                 ret_address;
  logic [1023:0]              ret_write_data;
  logic [1023:0]              ret_read_data;

  // write-back
  logic                       desc_enable;
  logic                       desc_write;
  logic [7:0]                 desc_address;
  logic [DESC_W-1:0]          desc_write_data;
  logic [DESC_W-1:0]          desc_read_data;
  logic                       done_valid;
  logic [SLOT_W-1:0]          done_slot;

  // Resets

  tcs_reset_sync u_sclk_reset (
    .clk         (sclk),
    .reset_n_pin (srst_n),
    .reset       (srst_sync)
  );

  tcs_reset_sync u_fclk_reset (
    .clk         (fclk),
    .reset_n_pin (frst_n),
    .reset       (frst)
  );

  // The sclk domain leaves reset one edge later than the synchronizer, so that no output rises
  // before the third edge after srst_n is sampled high under either way of counting. Input
  // valid bits stay blocked for one more cycle, so nothing sampled in the first cycle after
  // reset is taken.
  always_ff @(posedge sclk) begin
    srst_late_q <= srst_sync;
    port_late_q <= srst;
  end

  assign srst = srst_sync | srst_late_q;
  assign port_block = srst | port_late_q;

  // Units

  tcs_intake #(
    .SLOTS (WAVE_SLOTS)
  ) u_intake (
    .clk                 (sclk),
    .rst                 (srst),
    .scan_en             (scan_en),
    .port_block          (port_block),
    .seq_in_valid        (seq_in_valid),
    .seq_in_ready        (seq_in_ready),
    .seq_in_beat         ({seq_in_data[159:133], seq_in_data[127:0]}),
    .free_slot           (free_slot),
    .free_any            (free_any),
    .busy_count          (busy_count),
    .header_valid        (header_valid),
    .header_wave         (header_wave),
    .header_token        (header_token),
    .header_last_word    (header_last_word),
    .words_valid         (words_valid),
    .words_slot          (words_slot),
    .words_beats         (words_beats),
    .words_last          (words_last),
    .words_first         (words_first),
    .words_gather        (words_gather),
    .config_valid        (config_valid),
    .config_write        (config_write),
    .config_address      (config_address),
    .config_data         (config_data),
    .fetch_issue         (fetch_issue),
    .fetch_issue_address (fetch_issue_address),
    .fetch_read          (fetch_read),
    .fetch_bank          (fetch_bank),
    .fetch_read_address  (fetch_read_address),
    .fetch_granted       (fetch_granted),
    .fetch_enable        (fetch_enable),
    .fetch_write         (fetch_write),
    .fetch_address       (fetch_address),
    .fetch_write_data    (fetch_write_data)
  );

  tcs_config #(
    .SLOTS (WAVE_SLOTS)
  ) u_config (
    .clk               (sclk),
    .rst               (srst),
    .config_valid      (config_valid),
    .config_write      (config_write),
    .config_address    (config_address),
    .config_data       (config_data),
    .credit_level      (credit_level),
    .free_tags         (free_tags),
    .busy_count        (busy_count),
    .credit_overflow   (credit_overflow),
    .issue_enable      (issue_enable),
    .credit_limit      (credit_limit),
    .credit_load       (credit_load),
    .credit_load_value (credit_load_value),
    .seq_rsp_valid     (seq_rsp_valid),
    .seq_rsp_data      (seq_rsp_data)
  );

  tcs_slots #(
    .SLOTS (WAVE_SLOTS)
  ) u_slots (
    .clk              (sclk),
    .rst              (srst),
    .scan_en          (scan_en),
    .free_slot        (free_slot),
    .free_any         (free_any),
    .busy_count       (busy_count),
    .header_valid     (header_valid),
    .header_wave      (header_wave),
    .header_token     (header_token),
    .header_last_word (header_last_word),
    .words_valid      (words_valid),
    .words_slot       (words_slot),
    .words_beats      (words_beats),
    .words_last       (words_last),
    .words_first      (words_first),
    .words_gather     (words_gather),
    .fetch_read       (fetch_read),
    .fetch_bank       (fetch_bank),
    .fetch_address    (fetch_read_address),
    .fetch_granted    (fetch_granted),
    .fetch_data       ({fetch_read_data[1][63], fetch_read_data[1][44:29], fetch_read_data[0][63], fetch_read_data[0][44:29]}),
    .gather_wanted    (gather_wanted),
    .slot_gradient    (slot_gradient),
    .slot_wave        (slot_wave),
    .slot_registers   (slot_registers),
    .slot_group       (slot_group),
    .gather_pick      (gather_pick),
    .rows_valid       (rows_valid),
    .rows_slot        (rows_slot),
    .rows_first       (rows_first),
    .rows_second      (rows_second),
    .rows_pair        (rows_pair),
    .answer_valid     (answer_valid),
    .answer_row       (answer_row),
    .issue_ready      (issue_ready),
    .slot_second      (slot_second),
    .issue_row        (issue_row),
    .slot_word        (slot_word),
    .issue_grant      (issue_grant),
    .done_valid       (done_valid),
    .done_slot        (done_slot),
    .wake_valid       (seq_wake_valid),
    .wake_token       (seq_wake_data)
  );

  tcs_gather #(
    .SLOTS (WAVE_SLOTS)
  ) u_gather (
    .clk             (sclk),
    .rst             (srst),
    .scan_en         (scan_en),
    .port_block      (port_block),
    .rf_rd_req_valid (rf_rd_req_valid),
    .rf_rd_req_ready (rf_rd_req_ready),
    .rf_rd_req_addr  (rf_rd_req_addr),
    .rf_rd_valid     (rf_rd_valid),
    .rf_rd_data      (rf_rd_data),
    .gather_wanted   (gather_wanted),
    .slot_gradient   (slot_gradient),
    .slot_wave       (slot_wave),
    .slot_registers  (slot_registers),
    .slot_group      (slot_group),
    .gather_pick     (gather_pick),
    .rows_valid      (rows_valid),
    .rows_slot       (rows_slot),
    .rows_first      (rows_first),
    .rows_second     (rows_second),
    .rows_pair       (rows_pair),
    .answer_valid    (answer_valid),
    .answer_row      (answer_row),
    .gather_beat_ok  (gather_beat_ok),
    .gather_pair_ok  (gather_pair_ok),
    .gather_read     (gather_read),
    .gather_read_row (gather_read_row),
    .row_free_valid  (row_free_valid),
    .row_free_row    (row_free_row),
    .sram_enable     (gather_enable),
    .sram_write      (gather_write),
    .sram_address    (gather_address),
    .sram_write_data (gather_write_data)
  );

  tcs_issue #(
    .SLOTS      (WAVE_SLOTS),
    .DESC_DEPTH (DESC_DEPTH)
  ) u_issue (
    .clk                 (sclk),
    .rst                 (srst),
    .scan_en             (scan_en),
    .port_block          (port_block),
    .tex_credit          (tex_credit),
    .tex_req_valid       (tex_req_valid),
    .tex_req_data        (tex_req_data),
    .issue_enable        (issue_enable),
    .credit_limit        (credit_limit),
    .credit_load         (credit_load),
    .credit_load_value   (credit_load_value),
    .credit_level        (credit_level),
    .free_tags           (free_tags),
    .credit_overflow     (credit_overflow),
    .issue_ready         (issue_ready),
    .slot_gradient       (slot_gradient),
    .slot_second         (slot_second),
    .issue_row           (issue_row),
    .slot_group          (slot_group),
    .slot_wave           (slot_wave),
    .slot_word           (slot_word),
    .issue_grant         (issue_grant),
    .fetch_issue         (fetch_issue),
    .fetch_issue_address (fetch_issue_address),
    .fetch_data          (fetch_read_data),
    .gather_beat_ok      (gather_beat_ok),
    .gather_pair_ok      (gather_pair_ok),
    .gather_read         (gather_read),
    .gather_read_row     (gather_read_row),
    .gather_data         (gather_read_data),
    .row_free_valid      (row_free_valid),
    .row_free_row        (row_free_row),
    .sent_valid          (sent_valid),
    .sent_tag            (sent_tag),
    .sent_desc           (sent_desc),
    .sent_pair           (sent_pair),
    .sent_second         (sent_second),
    .desc_pop            (desc_pop),
    .tag_take            (tag_take),
    .free_tag            (free_tag),
    .free_ready          (free_ready),
    .free_next_ready     (free_next_ready),
    .tag_free_valid      (done_valid)
  );

  tcs_return u_return (
    .clk             (sclk),
    .rst             (srst),
    .scan_en         (scan_en),
    .port_block      (port_block),
    .tex_ret_valid   (tex_ret_valid),
    .tex_ret_data    (tex_ret_data[1031:0]),
    .sent_valid      (sent_valid),
    .sent_tag        (sent_tag),
    .return_busy     (return_busy),
    .returned_valid  (returned_valid),
    .returned_tag    (returned_tag),
    .returned_pop    (returned_pop),
    .wb_read         (wb_read),
    .tag_take        (tag_take),
    .free_tag        (free_tag),
    .free_ready      (free_ready),
    .free_next_ready (free_next_ready),
    .sram_enable     (ret_enable),
    .sram_write      (ret_write),
    .sram_address    (ret_address),
    .sram_write_data (ret_write_data),
    .ring_enable     (ring_enable),
    .ring_write      (ring_write),
    .ring_address    (ring_address),
    .ring_write_data (ring_write_data),
    .ring_read_data  (ring_read_data)
  );

  tcs_writeback #(
    .SLOTS      (WAVE_SLOTS),
    .DESC_DEPTH (DESC_DEPTH)
  ) u_writeback (
    .clk             (sclk),
    .rst             (srst),
    .scan_en         (scan_en),
    .returned_valid  (returned_valid),
    .returned_tag    (returned_tag),
    .return_busy     (return_busy),
    .returned_pop    (returned_pop),
    .wb_read         (wb_read),
    .ret_read_data   (ret_read_data),
    .sent_valid      (sent_valid),
    .sent_tag        (sent_tag),
    .sent_desc       (sent_desc),
    .sent_pair       (sent_pair),
    .sent_second     (sent_second),
    .desc_pop        (desc_pop),
    .desc_enable     (desc_enable),
    .desc_write      (desc_write),
    .desc_address    (desc_address),
    .desc_write_data (desc_write_data),
    .desc_read_data  (desc_read_data),
    .slot_wave       (slot_wave),
    .rf_wr_ready     (rf_wr_ready),
    .rf_wr_valid     (rf_wr_valid),
    .rf_wr_addr      (rf_wr_addr),
    .rf_wr_mask      (rf_wr_mask),
    .rf_wr_data      (rf_wr_data),
    .done_valid      (done_valid),
    .done_slot       (done_slot)
  );

  tcs_passthrough u_passthrough (
    .clk     (fclk),
    .rst     (frst),
    .fab_in  (fab_in),
    .fab_out (fab_out)
  );

  // SRAMs

  tcs_sram_fetch u_sram_fetch (
    .clk        (sclk),
    .scan_en    (scan_en),
    .enable     (fetch_enable),
    .write      (fetch_write),
    .address    (fetch_address),
    .write_data (fetch_write_data),
    .read_data  (fetch_read_data)
  );

  tcs_sram_gather u_sram_gather (
    .clk        (sclk),
    .scan_en    (scan_en),
    .enable     (gather_enable),
    .write      (gather_write),
    .address    (gather_address),
    .write_data (gather_write_data),
    .read_data  (gather_read_data)
  );

  tcs_sram_desc #(
    .WIDTH (DESC_W)
  ) u_sram_desc (
    .clk             (sclk),
    .scan_en         (scan_en),
    .enable          (desc_enable),
    .write           (desc_write),
    .address         (desc_address),
    .write_data      (desc_write_data),
    .read_data       (desc_read_data),
    .ring_enable     (ring_enable),
    .ring_write      (ring_write),
    .ring_address    (ring_address),
    .ring_write_data (ring_write_data),
    .ring_read_data  (ring_read_data)
  );

  tcs_sram_ret u_sram_ret (
    .clk        (sclk),
    .scan_en    (scan_en),
    .enable     (ret_enable),
    .write      (ret_write),
    .address    (ret_address),
    .write_data (ret_write_data),
    .read_data  (ret_read_data)
  );

  assign scan_out = {SCAN_CHAINS{1'b0}};

endmodule
