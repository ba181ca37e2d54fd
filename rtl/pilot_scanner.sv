// ----------------------------------------------------------------------------
// pilot_scanner.sv  Pilot PN scanner chip with its pad ring
// ----------------------------------------------------------------------------

module pilot_scanner (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       host_clk,
  input  wire       host_rst_n,

  input  wire [7:0] host_rx_data,
  input  wire       host_rx_valid,
  output wire       host_rx_ready,
  output wire [7:0] host_tx_data,
  output wire       host_tx_valid,

  input  wire       gps_strobe,

  inout  wire       adc_vin_i_p,
  inout  wire       adc_vin_i_n,
  inout  wire       adc_vin_q_p,
  inout  wire       adc_vin_q_n,
  inout  wire       adc_vref_p,
  inout  wire       adc_vref_n,
  inout  wire [1:0] adc_avdd,
  inout  wire [1:0] adc_avss,

  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [3:0] scan_in,
  output wire [3:0] scan_out
);

  // ----------------------------------------------------------------------------
  // Pad ring
  // ----------------------------------------------------------------------------

  wire       pad_clk;
  wire       pad_rst_n;
  wire       pad_host_clk;
  wire       pad_host_rst_n;
  wire [7:0] pad_host_rx_data;
  wire       pad_host_rx_valid;
  wire       pad_host_rx_ready;
  wire [7:0] pad_host_tx_data;
  wire       pad_host_tx_valid;
  wire       pad_gps_strobe;
  wire       pad_test_mode;
  wire       pad_scan_en;
  wire [3:0] pad_scan_in;
  wire [3:0] pad_scan_out;
  wire       pad_adc_vin_i_p;
  wire       pad_adc_vin_i_n;
  wire       pad_adc_vin_q_p;
  wire       pad_adc_vin_q_n;
  wire       pad_adc_vref_p;
  wire       pad_adc_vref_n;

  // Input pads

  (* keep *)
  sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (pad_clk)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (pad_rst_n)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_host_clk (
    .pad (host_clk),
    .p2c (pad_host_clk)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_host_rst_n (
    .pad (host_rst_n),
    .p2c (pad_host_rst_n)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_host_rx_data_0 (
    .pad (host_rx_data[0]),
    .p2c (pad_host_rx_data[0])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_host_rx_data_1 (
    .pad (host_rx_data[1]),
    .p2c (pad_host_rx_data[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_host_rx_data_2 (
    .pad (host_rx_data[2]),
    .p2c (pad_host_rx_data[2])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_host_rx_data_3 (
    .pad (host_rx_data[3]),
    .p2c (pad_host_rx_data[3])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_host_rx_data_4 (
    .pad (host_rx_data[4]),
    .p2c (pad_host_rx_data[4])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_host_rx_data_5 (
    .pad (host_rx_data[5]),
    .p2c (pad_host_rx_data[5])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_host_rx_data_6 (
    .pad (host_rx_data[6]),
    .p2c (pad_host_rx_data[6])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_host_rx_data_7 (
    .pad (host_rx_data[7]),
    .p2c (pad_host_rx_data[7])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_host_rx_valid (
    .pad (host_rx_valid),
    .p2c (pad_host_rx_valid)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_gps_strobe (
    .pad (gps_strobe),
    .p2c (pad_gps_strobe)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (pad_test_mode)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (pad_scan_en)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad (scan_in[0]),
    .p2c (pad_scan_in[0])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad (scan_in[1]),
    .p2c (pad_scan_in[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad (scan_in[2]),
    .p2c (pad_scan_in[2])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_3 (
    .pad (scan_in[3]),
    .p2c (pad_scan_in[3])
  );

  // Output pads

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_host_rx_ready (
    .pad (host_rx_ready),
    .c2p (pad_host_rx_ready)
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_host_tx_data_0 (
    .pad (host_tx_data[0]),
    .c2p (pad_host_tx_data[0])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_host_tx_data_1 (
    .pad (host_tx_data[1]),
    .c2p (pad_host_tx_data[1])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_host_tx_data_2 (
    .pad (host_tx_data[2]),
    .c2p (pad_host_tx_data[2])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_host_tx_data_3 (
    .pad (host_tx_data[3]),
    .c2p (pad_host_tx_data[3])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_host_tx_data_4 (
    .pad (host_tx_data[4]),
    .c2p (pad_host_tx_data[4])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_host_tx_data_5 (
    .pad (host_tx_data[5]),
    .c2p (pad_host_tx_data[5])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_host_tx_data_6 (
    .pad (host_tx_data[6]),
    .c2p (pad_host_tx_data[6])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_host_tx_data_7 (
    .pad (host_tx_data[7]),
    .c2p (pad_host_tx_data[7])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_host_tx_valid (
    .pad (host_tx_valid),
    .c2p (pad_host_tx_valid)
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (
    .pad (scan_out[0]),
    .c2p (pad_scan_out[0])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (
    .pad (scan_out[1]),
    .c2p (pad_scan_out[1])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (
    .pad (scan_out[2]),
    .c2p (pad_scan_out[2])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_scan_out_3 (
    .pad (scan_out[3]),
    .c2p (pad_scan_out[3])
  );

  // Converter pads

  (* keep *)
  sg13g2_IOPadAnalog u_pad_adc_vin_i_p (
    .pad    (adc_vin_i_p),
    .padres (pad_adc_vin_i_p)
  );

  (* keep *)
  sg13g2_IOPadAnalog u_pad_adc_vin_i_n (
    .pad    (adc_vin_i_n),
    .padres (pad_adc_vin_i_n)
  );

  (* keep *)
  sg13g2_IOPadAnalog u_pad_adc_vin_q_p (
    .pad    (adc_vin_q_p),
    .padres (pad_adc_vin_q_p)
  );

  (* keep *)
  sg13g2_IOPadAnalog u_pad_adc_vin_q_n (
    .pad    (adc_vin_q_n),
    .padres (pad_adc_vin_q_n)
  );

  (* keep *)
  sg13g2_IOPadAnalog u_pad_adc_vref_p (
    .pad    (adc_vref_p),
    .padres (pad_adc_vref_p)
  );

  (* keep *)
  sg13g2_IOPadAnalog u_pad_adc_vref_n (
    .pad    (adc_vref_n),
    .padres (pad_adc_vref_n)
  );

  (* keep *)
  sg13g2_IOPadAnalog u_pad_adc_avdd_0 (
    .pad    (adc_avdd[0]),
    .padres ()
  );

  (* keep *)
  sg13g2_IOPadAnalog u_pad_adc_avdd_1 (
    .pad    (adc_avdd[1]),
    .padres ()
  );

  (* keep *)
  sg13g2_IOPadAnalog u_pad_adc_avss_0 (
    .pad    (adc_avss[0]),
    .padres ()
  );

  (* keep *)
  sg13g2_IOPadAnalog u_pad_adc_avss_1 (
    .pad    (adc_avss[1]),
    .padres ()
  );

  // Supply pads

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_1 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_2 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_3 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_4 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_5 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_2 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_3 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_4 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_5 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_2 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_3 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_2 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_3 ();

  // ----------------------------------------------------------------------------
  // Nets between units
  // ----------------------------------------------------------------------------

  // Clocks and resets
  wire        clk_core;
  wire        clk_control;
  wire        clk_search;
  wire        clk_capture;
  wire        clk_pn;
  wire        clk_host;
  wire        clk_link;
  wire        clk_adc;
  wire        adc_clk;
  wire        rst_core_n;
  wire        rst_host_n;
  wire        host_clear;
  wire [21:0] phase_count;
  wire        phase_jump;
  wire        strobe_taken;
  wire [4:0]  adc_phase;
  wire        adc_first;
  wire        capture_run;
  wire        search_clock_on;
  wire        pn_clock_on;
  wire        link_active;
  wire        search_active;
  wire        capture_active;
  wire        buffer_active;
  wire        rx_waiting;
  wire        host_active;
  wire        tx_waiting;

  // Converter and capture
  wire [9:0]  adc_i_data;
  wire [9:0]  adc_q_data;
  wire [15:0] capture_config;
  wire [1:0]  buffer_release;
  wire [1:0]  sb_wr_en;
  wire [8:0]  sb_wr_addr;
  wire [63:0] sb_wr_data;
  wire [1:0]  buffer_ready;
  wire        buffer_older;
  wire [21:0] buffer_stamp0;
  wire [21:0] buffer_stamp1;
  wire [2:0]  buffer_length0;
  wire [2:0]  buffer_length1;
  wire [3:0]  agc_shift_next;
  wire        capture_enabled;

  // Sample buffers
  wire [1:0]  sb_rd_en;
  wire [8:0]  sb_rd_addr;
  wire [63:0] sb_rd_data0;
  wire [63:0] sb_rd_data1;
  wire [1:0]  sb_active;

  // Matched filter
  wire [7:0]  sample_data;
  wire        sample_valid;
  wire        sample_start;
  wire [1:0]  pn_data;
  wire        pn_shift;
  wire [11:0] corr_i;
  wire [11:0] corr_q;
  wire        corr_valid;
  wire        corr_start;
  wire [1:0]  filter_scan_out;

  // Search control, replay and PN generator
  wire        pass_issue;
  wire        pass_buffer;
  wire [11:0] pass_sample;
  wire [14:0] pass_chip;
  wire        pass_end;
  wire        pn_loaded;
  wire        desc_push;
  wire        desc_first_segment;
  wire        desc_last_segment;
  wire        desc_first_interval;
  wire        desc_last_interval;
  wire        desc_first_window;
  wire        desc_last_window;
  wire [4:0]  desc_shift;
  wire [15:0] desc_offset;
  wire [5:0]  desc_phase;
  wire        desc_full;

  // Accumulator and its memories
  wire [3:0]  psum_rd_en;
  wire [7:0]  psum_rd_addr;
  wire [31:0] psum_rd_data0;
  wire [31:0] psum_rd_data1;
  wire [31:0] psum_rd_data2;
  wire [31:0] psum_rd_data3;
  wire [3:0]  psum_wr_en;
  wire [7:0]  psum_wr_addr;
  wire [31:0] psum_wr_data;
  wire [1:0]  energy_rd_en;
  wire [1:0]  energy_wr_en;
  wire [8:0]  energy_addr0;
  wire [8:0]  energy_addr1;
  wire [31:0] energy_wr_data;
  wire [31:0] energy_rd_data0;
  wire [31:0] energy_rd_data1;
  wire        energy_valid;
  wire [15:0] energy_offset;
  wire [23:0] energy_value;
  wire [7:0]  energy_count;
  wire [5:0]  energy_phase;
  wire        energy_first;
  wire        energy_last;

  // Sorter
  wire        search_done;
  wire        sorter_clear;
  wire [4:0]  entry_count;
  wire [3:0]  entry_index;
  wire [15:0] entry_offset;
  wire [23:0] entry_energy;
  wire [7:0]  entry_intervals;
  wire [5:0]  entry_phase;

  // Host link
  wire        search_push;
  wire [7:0]  search_id;
  wire [15:0] search_base;
  wire [6:0]  search_windows;
  wire [4:0]  search_coherent;
  wire [7:0]  search_intervals;
  wire [4:0]  search_shift;
  wire [2:0]  queue_count;
  wire        queue_full;
  wire        search_running;
  wire [15:0] pass_cycles;
  wire        report_request;
  wire        report_kind;
  wire [7:0]  report_id;
  wire [21:0] report_stamp;
  wire        report_done;

  // ----------------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------------

  clock_reset u_clock_reset (
    .clk             (pad_clk),
    .host_clk        (pad_host_clk),
    .rst_n           (pad_rst_n),
    .host_rst_n      (pad_host_rst_n),
    .gps_strobe      (pad_gps_strobe),
    .test_mode       (pad_test_mode),
    .capture_run     (capture_run),
    .search_clock_on (search_clock_on),
    .pn_clock_on     (pn_clock_on),
    .link_active     (link_active),
    .search_active   (search_active),
    .capture_active  (capture_active),
    .buffer_active   (buffer_active),
    .rx_waiting      (rx_waiting),
    .host_active     (host_active),
    .tx_waiting      (tx_waiting),
    .clk_core        (clk_core),
    .clk_control     (clk_control),
    .clk_search      (clk_search),
    .clk_capture     (clk_capture),
    .clk_pn          (clk_pn),
    .clk_host        (clk_host),
    .clk_link        (clk_link),
    .clk_adc         (clk_adc),
    .adc_clk         (adc_clk),
    .rst_core_n      (rst_core_n),
    .rst_host_n      (rst_host_n),
    .host_clear      (host_clear),
    .phase_count     (phase_count),
    .phase_jump      (phase_jump),
    .strobe_taken    (strobe_taken),
    .adc_phase       (adc_phase),
    .adc_first       (adc_first)
  );

  // ----------------------------------------------------------------------------
  // Converter and capture
  // ----------------------------------------------------------------------------

  dual_adc u_dual_adc (
    .clk     (adc_clk),
    .i_data  (adc_i_data),
    .q_data  (adc_q_data),
    .vin_i_p (pad_adc_vin_i_p),
    .vin_i_n (pad_adc_vin_i_n),
    .vin_q_p (pad_adc_vin_q_p),
    .vin_q_n (pad_adc_vin_q_n),
    .vref_p  (pad_adc_vref_p),
    .vref_n  (pad_adc_vref_n),
    // supplies joined to their pads in the layout, as every cell's are
    .avdd    (),
    .avss    ()
  );

  capture u_capture (
    .clk_control     (clk_control),
    .clk_capture     (clk_capture),
    .clk_adc         (clk_adc),
    .rst_n           (rst_core_n),
    .adc_i_data      (adc_i_data),
    .adc_q_data      (adc_q_data),
    .capture_config  (capture_config),
    .phase_count     (phase_count),
    .phase_jump      (phase_jump),
    .adc_phase       (adc_phase),
    .adc_first       (adc_first),
    .buffer_release  (buffer_release),
    .sb_wr_en        (sb_wr_en),
    .sb_wr_addr      (sb_wr_addr),
    .sb_wr_data      (sb_wr_data),
    .buffer_ready    (buffer_ready),
    .buffer_older    (buffer_older),
    .buffer_stamp0   (buffer_stamp0),
    .buffer_stamp1   (buffer_stamp1),
    .buffer_length0  (buffer_length0),
    .buffer_length1  (buffer_length1),
    .agc_shift_next  (agc_shift_next),
    .capture_enabled (capture_enabled),
    .capture_run     (capture_run),
    .active          (capture_active)
  );

  // ----------------------------------------------------------------------------
  // Sample buffers
  // ----------------------------------------------------------------------------

  sample_buffer u_sample_buffer0 (
    .clk       (clk_control),
    .rst_n     (rst_core_n),
    .wr_en     (sb_wr_en[0]),
    .wr_addr   (sb_wr_addr),
    .wr_data   (sb_wr_data),
    .rd_en     (sb_rd_en[0]),
    .rd_addr   (sb_rd_addr),
    .rd_data   (sb_rd_data0),
    .test_mode (pad_test_mode),
    .active    (sb_active[0])
  );

  sample_buffer u_sample_buffer1 (
    .clk       (clk_control),
    .rst_n     (rst_core_n),
    .wr_en     (sb_wr_en[1]),
    .wr_addr   (sb_wr_addr),
    .wr_data   (sb_wr_data),
    .rd_en     (sb_rd_en[1]),
    .rd_addr   (sb_rd_addr),
    .rd_data   (sb_rd_data1),
    .test_mode (pad_test_mode),
    .active    (sb_active[1])
  );

  assign buffer_active = sb_active != 2'b00;

  // ----------------------------------------------------------------------------
  // Matched filter
  // ----------------------------------------------------------------------------

  matched_filter u_matched_filter (
    .clk          (clk_search),
    .rst_n        (rst_core_n),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .sample_start (sample_start),
    .pn_data      (pn_data),
    .pn_shift     (pn_shift),
    .corr_i       (corr_i),
    .corr_q       (corr_q),
    .corr_valid   (corr_valid),
    .corr_start   (corr_start),
    .scan_en      (pad_scan_en),
    .scan_in      (pad_scan_in[1:0]),
    .scan_out     (filter_scan_out)
  );

  // Chains 2 and 3 are stitched at synthesis; scan outputs are 0 in function
  assign pad_scan_out = {2'b00, filter_scan_out} & {4{pad_test_mode}};

  // ----------------------------------------------------------------------------
  // Search control, replay and PN generator
  // ----------------------------------------------------------------------------

  search_control u_search_control (
    .clk                 (clk_core),
    .clk_control         (clk_control),
    .rst_n               (rst_core_n),
    .search_push         (search_push),
    .search_id           (search_id),
    .search_base         (search_base),
    .search_windows      (search_windows),
    .search_coherent     (search_coherent),
    .search_intervals    (search_intervals),
    .search_shift        (search_shift),
    .queue_count         (queue_count),
    .queue_full          (queue_full),
    .search_running      (search_running),
    .pass_cycles         (pass_cycles),
    .report_request      (report_request),
    .report_kind         (report_kind),
    .report_id           (report_id),
    .report_stamp        (report_stamp),
    .report_done         (report_done),
    .search_done         (search_done),
    .sorter_clear        (sorter_clear),
    .buffer_ready        (buffer_ready),
    .buffer_older        (buffer_older),
    .buffer_stamp0       (buffer_stamp0),
    .buffer_stamp1       (buffer_stamp1),
    .buffer_length0      (buffer_length0),
    .buffer_length1      (buffer_length1),
    .buffer_release      (buffer_release),
    .pass_issue          (pass_issue),
    .pass_buffer         (pass_buffer),
    .pass_sample         (pass_sample),
    .pass_chip           (pass_chip),
    .sample_start        (sample_start),
    .pass_end            (pass_end),
    .corr_start          (corr_start),
    .desc_push           (desc_push),
    .desc_first_segment  (desc_first_segment),
    .desc_last_segment   (desc_last_segment),
    .desc_first_interval (desc_first_interval),
    .desc_last_interval  (desc_last_interval),
    .desc_first_window   (desc_first_window),
    .desc_last_window    (desc_last_window),
    .desc_shift          (desc_shift),
    .desc_offset         (desc_offset),
    .desc_phase          (desc_phase),
    .desc_full           (desc_full),
    .search_clock_on     (search_clock_on),
    .pn_clock_on         (pn_clock_on),
    .active              (search_active)
  );

  replay u_replay (
    .clk          (clk_search),
    .rst_n        (rst_core_n),
    .pass_issue   (pass_issue),
    .pass_buffer  (pass_buffer),
    .pass_sample  (pass_sample),
    .pn_loaded    (pn_loaded),
    .rd_en        (sb_rd_en),
    .rd_addr      (sb_rd_addr),
    .rd_data0     (sb_rd_data0),
    .rd_data1     (sb_rd_data1),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .sample_start (sample_start),
    .pass_end     (pass_end)
  );

  pn_generator u_pn_generator (
    .clk          (clk_pn),
    .rst_n        (rst_core_n),
    .pass_issue   (pass_issue),
    .pass_chip    (pass_chip),
    .sample_start (sample_start),
    .corr_start   (corr_start),
    .pn_data      (pn_data),
    .pn_shift     (pn_shift),
    .pn_loaded    (pn_loaded)
  );

  // ----------------------------------------------------------------------------
  // Accumulator and its memories
  // ----------------------------------------------------------------------------

  accumulator u_accumulator (
    .clk                 (clk_search),
    .rst_n               (rst_core_n),
    .corr_i              (corr_i),
    .corr_q              (corr_q),
    .corr_valid          (corr_valid),
    .corr_start          (corr_start),
    .desc_push           (desc_push),
    .desc_first_segment  (desc_first_segment),
    .desc_last_segment   (desc_last_segment),
    .desc_first_interval (desc_first_interval),
    .desc_last_interval  (desc_last_interval),
    .desc_first_window   (desc_first_window),
    .desc_last_window    (desc_last_window),
    .desc_shift          (desc_shift),
    .desc_offset         (desc_offset),
    .desc_phase          (desc_phase),
    .desc_full           (desc_full),
    .psum_rd_en          (psum_rd_en),
    .psum_rd_addr        (psum_rd_addr),
    .psum_rd_data0       (psum_rd_data0),
    .psum_rd_data1       (psum_rd_data1),
    .psum_rd_data2       (psum_rd_data2),
    .psum_rd_data3       (psum_rd_data3),
    .psum_wr_en          (psum_wr_en),
    .psum_wr_addr        (psum_wr_addr),
    .psum_wr_data        (psum_wr_data),
    .energy_rd_en        (energy_rd_en),
    .energy_wr_en        (energy_wr_en),
    .energy_addr0        (energy_addr0),
    .energy_addr1        (energy_addr1),
    .energy_wr_data      (energy_wr_data),
    .energy_rd_data0     (energy_rd_data0),
    .energy_rd_data1     (energy_rd_data1),
    .energy_valid        (energy_valid),
    .energy_offset       (energy_offset),
    .energy_value        (energy_value),
    .energy_count        (energy_count),
    .energy_phase        (energy_phase),
    .energy_first        (energy_first),
    .energy_last         (energy_last)
  );

  psum_bank u_psum_bank0 (
    .clk       (clk_search),
    .test_mode (pad_test_mode),
    .rd_en     (psum_rd_en[0]),
    .rd_addr   (psum_rd_addr),
    .rd_data   (psum_rd_data0),
    .wr_en     (psum_wr_en[0]),
    .wr_addr   (psum_wr_addr),
    .wr_data   (psum_wr_data)
  );

  psum_bank u_psum_bank1 (
    .clk       (clk_search),
    .test_mode (pad_test_mode),
    .rd_en     (psum_rd_en[1]),
    .rd_addr   (psum_rd_addr),
    .rd_data   (psum_rd_data1),
    .wr_en     (psum_wr_en[1]),
    .wr_addr   (psum_wr_addr),
    .wr_data   (psum_wr_data)
  );

  psum_bank u_psum_bank2 (
    .clk       (clk_search),
    .test_mode (pad_test_mode),
    .rd_en     (psum_rd_en[2]),
    .rd_addr   (psum_rd_addr),
    .rd_data   (psum_rd_data2),
    .wr_en     (psum_wr_en[2]),
    .wr_addr   (psum_wr_addr),
    .wr_data   (psum_wr_data)
  );

  psum_bank u_psum_bank3 (
    .clk       (clk_search),
    .test_mode (pad_test_mode),
    .rd_en     (psum_rd_en[3]),
    .rd_addr   (psum_rd_addr),
    .rd_data   (psum_rd_data3),
    .wr_en     (psum_wr_en[3]),
    .wr_addr   (psum_wr_addr),
    .wr_data   (psum_wr_data)
  );

  energy_store u_energy_store0 (
    .clk       (clk_search),
    .test_mode (pad_test_mode),
    .rd_en     (energy_rd_en[0]),
    .wr_en     (energy_wr_en[0]),
    .addr      (energy_addr0),
    .wr_data   (energy_wr_data),
    .rd_data   (energy_rd_data0)
  );

  energy_store u_energy_store1 (
    .clk       (clk_search),
    .test_mode (pad_test_mode),
    .rd_en     (energy_rd_en[1]),
    .wr_en     (energy_wr_en[1]),
    .addr      (energy_addr1),
    .wr_data   (energy_wr_data),
    .rd_data   (energy_rd_data1)
  );

  // ----------------------------------------------------------------------------
  // Sorter
  // ----------------------------------------------------------------------------

  sorter u_sorter (
    .clk             (clk_search),
    .rst_n           (rst_core_n),
    .energy_valid    (energy_valid),
    .energy_offset   (energy_offset),
    .energy_value    (energy_value),
    .energy_count    (energy_count),
    .energy_phase    (energy_phase),
    .energy_first    (energy_first),
    .energy_last     (energy_last),
    .search_done     (search_done),
    .sorter_clear    (sorter_clear),
    .entry_count     (entry_count),
    .entry_index     (entry_index),
    .entry_offset    (entry_offset),
    .entry_energy    (entry_energy),
    .entry_intervals (entry_intervals),
    .entry_phase     (entry_phase)
  );

  // ----------------------------------------------------------------------------
  // Host link
  // ----------------------------------------------------------------------------

  packet_unit u_packet_unit (
    .clk_host         (clk_host),
    .clk_link         (clk_link),
    .rst_host_n       (rst_host_n),
    .host_rx_data     (pad_host_rx_data),
    .host_rx_valid    (pad_host_rx_valid),
    .host_rx_ready    (pad_host_rx_ready),
    .host_tx_data     (pad_host_tx_data),
    .host_tx_valid    (pad_host_tx_valid),
    .clk_core         (clk_core),
    .clk_control      (clk_control),
    .rst_core_n       (rst_core_n),
    .host_clear       (host_clear),
    .strobe_taken     (strobe_taken),
    .capture_config   (capture_config),
    .search_push      (search_push),
    .search_id        (search_id),
    .search_base      (search_base),
    .search_windows   (search_windows),
    .search_coherent  (search_coherent),
    .search_intervals (search_intervals),
    .search_shift     (search_shift),
    .queue_count      (queue_count),
    .queue_full       (queue_full),
    .search_running   (search_running),
    .pass_cycles      (pass_cycles),
    .report_request   (report_request),
    .report_kind      (report_kind),
    .report_id        (report_id),
    .report_stamp     (report_stamp),
    .report_done      (report_done),
    .entry_count      (entry_count),
    .entry_index      (entry_index),
    .entry_offset     (entry_offset),
    .entry_energy     (entry_energy),
    .entry_intervals  (entry_intervals),
    .entry_phase      (entry_phase),
    .capture_enabled  (capture_enabled),
    .buffer_ready     (buffer_ready),
    .agc_shift_next   (agc_shift_next),
    .core_active      (link_active),
    .rx_waiting       (rx_waiting),
    .host_active      (host_active),
    .tx_waiting       (tx_waiting)
  );

endmodule
