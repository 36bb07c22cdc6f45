module policer_top
  import policer_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   desc0_valid,
  input  logic [CHILD_BITS-1:0]  desc0_child,
  input  logic [LENGTH_BITS-1:0] desc0_length,
  input  logic [1:0]             desc0_color,
  output logic                   desc0_ready,
  output logic                   verdict0_valid,
  output logic [1:0]             verdict0_color,
  output logic [1:0]             verdict0_action,

  input  logic                   desc1_valid,
  input  logic [CHILD_BITS-1:0]  desc1_child,
  input  logic [LENGTH_BITS-1:0] desc1_length,
  input  logic [1:0]             desc1_color,
  output logic                   desc1_ready,
  output logic                   verdict1_valid,
  output logic [1:0]             verdict1_color,
  output logic [1:0]             verdict1_action,

  input  logic                   desc2_valid,
  input  logic [CHILD_BITS-1:0]  desc2_child,
  input  logic [LENGTH_BITS-1:0] desc2_length,
  input  logic [1:0]             desc2_color,
  output logic                   desc2_ready,
  output logic                   verdict2_valid,
  output logic [1:0]             verdict2_color,
  output logic [1:0]             verdict2_action,

  input  logic                   desc3_valid,
  input  logic [CHILD_BITS-1:0]  desc3_child,
  input  logic [LENGTH_BITS-1:0] desc3_length,
  input  logic [1:0]             desc3_color,
  output logic                   desc3_ready,
  output logic                   verdict3_valid,
  output logic [1:0]             verdict3_color,
  output logic [1:0]             verdict3_action,

  input  logic                   desc4_valid,
  input  logic [CHILD_BITS-1:0]  desc4_child,
  input  logic [LENGTH_BITS-1:0] desc4_length,
  input  logic [1:0]             desc4_color,
  output logic                   desc4_ready,
  output logic                   verdict4_valid,
  output logic [1:0]             verdict4_color,
  output logic [1:0]             verdict4_action,

  input  logic                   desc5_valid,
  input  logic [CHILD_BITS-1:0]  desc5_child,
  input  logic [LENGTH_BITS-1:0] desc5_length,
  input  logic [1:0]             desc5_color,
  output logic                   desc5_ready,
  output logic                   verdict5_valid,
  output logic [1:0]             verdict5_color,
  output logic [1:0]             verdict5_action,

  input  logic                   desc6_valid,
  input  logic [CHILD_BITS-1:0]  desc6_child,
  input  logic [LENGTH_BITS-1:0] desc6_length,
  input  logic [1:0]             desc6_color,
  output logic                   desc6_ready,
  output logic                   verdict6_valid,
  output logic [1:0]             verdict6_color,
  output logic [1:0]             verdict6_action,

  input  logic                   desc7_valid,
  input  logic [CHILD_BITS-1:0]  desc7_child,
  input  logic [LENGTH_BITS-1:0] desc7_length,
  input  logic [1:0]             desc7_color,
  output logic                   desc7_ready,
  output logic                   verdict7_valid,
  output logic [1:0]             verdict7_color,
  output logic [1:0]             verdict7_action,

  input  logic                   cfg_in_valid,
  input  logic [31:0]            cfg_in_data,
  input  logic                   cfg_in_last,
  output logic                   cfg_in_ready,
  output logic                   cfg_out_valid,
  output logic [31:0]            cfg_out_data,
  output logic                   cfg_out_last,
  input  logic                   cfg_out_ready,

  input  logic                   scan_en,
  input  logic [35:0]            scan_in,
  output logic [35:0]            scan_out
);

  logic                              port_reset_n;
  logic [PIPES-1:0]                  pipe_reset_n;
  logic                              core_reset_n;

  logic [PIPES-1:0]                  pin_desc_valid;
  logic [PIPES-1:0][CHILD_BITS-1:0]  pin_desc_child;
  logic [PIPES-1:0][LENGTH_BITS-1:0] pin_desc_length;
  logic [PIPES-1:0][1:0]             pin_desc_color;
  logic [PIPES-1:0]                  pin_desc_ready;
  logic [PIPES-1:0]                  pin_verdict_valid;
  logic [PIPES-1:0][1:0]             pin_verdict_color;
  logic [PIPES-1:0][1:0]             pin_verdict_action;

  logic [PIPES-1:0]                  slice_desc_valid;
  logic [PIPES-1:0][CHILD_BITS-1:0]  slice_desc_child;
  logic [PIPES-1:0][LENGTH_BITS-1:0] slice_desc_length;
  logic [PIPES-1:0][1:0]             slice_desc_color;
  logic [PIPES-1:0]                  slice_desc_ready;
  logic [PIPES-1:0]                  slice_init_done;
  logic [PIPES-1:0]                  slice_verdict_valid;
  logic [PIPES-1:0][1:0]             slice_verdict_color;
  logic [PIPES-1:0][1:0]             slice_verdict_action;
  logic [PIPES-1:0][LENGTH_BITS-1:0] slice_verdict_length;
  logic [PIPES-1:0][3:0]             slice_scan_in;
  logic [PIPES-1:0][3:0]             slice_scan_out;

  logic [PIPES:0]                    hop_valid;
  logic [PIPES:0]                    hop_kind;
  logic [PIPES:0][1:0]               hop_opcode;
  logic [PIPES:0][3:0]               hop_slice;
  logic [PIPES:0][3:0]               hop_table;
  logic [PIPES:0][15:0]              hop_index;
  logic [PIPES:0][63:0]              hop_data;
  logic [PIPES:0]                    hop_error;

  logic                              ring_send;
  logic [1:0]                        ring_opcode;
  logic [3:0]                        ring_slice;
  logic [3:0]                        ring_table;
  logic [15:0]                       ring_index;
  logic [63:0]                       ring_data;
  logic                              ring_return_valid;
  logic                              ring_return_kind;
  logic                              ring_return_error;
  logic [63:0]                       ring_return_data;

  logic                              write_tick_cycles;
  logic                              write_tick_count;
  logic                              write_counter;
  logic [5:0]                        counter_index;
  logic [47:0]                       write_value;
  logic                              clear_counter;
  logic [15:0]                       tick_cycles;
  logic [15:0]                       time_now;
  logic [47:0]                       counter_value;

  // pins of the pipes
  assign pin_desc_valid[0] = desc0_valid;
  assign pin_desc_child[0] = desc0_child;
  assign pin_desc_length[0] = desc0_length;
  assign pin_desc_color[0] = desc0_color;
  assign desc0_ready = pin_desc_ready[0];
  assign verdict0_valid = pin_verdict_valid[0];
  assign verdict0_color = pin_verdict_color[0];
  assign verdict0_action = pin_verdict_action[0];

  assign pin_desc_valid[1] = desc1_valid;
  assign pin_desc_child[1] = desc1_child;
  assign pin_desc_length[1] = desc1_length;
  assign pin_desc_color[1] = desc1_color;
  assign desc1_ready = pin_desc_ready[1];
  assign verdict1_valid = pin_verdict_valid[1];
  assign verdict1_color = pin_verdict_color[1];
  assign verdict1_action = pin_verdict_action[1];

  assign pin_desc_valid[2] = desc2_valid;
  assign pin_desc_child[2] = desc2_child;
  assign pin_desc_length[2] = desc2_length;
  assign pin_desc_color[2] = desc2_color;
  assign desc2_ready = pin_desc_ready[2];
  assign verdict2_valid = pin_verdict_valid[2];
  assign verdict2_color = pin_verdict_color[2];
  assign verdict2_action = pin_verdict_action[2];

  assign pin_desc_valid[3] = desc3_valid;
  assign pin_desc_child[3] = desc3_child;
  assign pin_desc_length[3] = desc3_length;
  assign pin_desc_color[3] = desc3_color;
  assign desc3_ready = pin_desc_ready[3];
  assign verdict3_valid = pin_verdict_valid[3];
  assign verdict3_color = pin_verdict_color[3];
  assign verdict3_action = pin_verdict_action[3];

  assign pin_desc_valid[4] = desc4_valid;
  assign pin_desc_child[4] = desc4_child;
  assign pin_desc_length[4] = desc4_length;
  assign pin_desc_color[4] = desc4_color;
  assign desc4_ready = pin_desc_ready[4];
  assign verdict4_valid = pin_verdict_valid[4];
  assign verdict4_color = pin_verdict_color[4];
  assign verdict4_action = pin_verdict_action[4];

  assign pin_desc_valid[5] = desc5_valid;
  assign pin_desc_child[5] = desc5_child;
  assign pin_desc_length[5] = desc5_length;
  assign pin_desc_color[5] = desc5_color;
  assign desc5_ready = pin_desc_ready[5];
  assign verdict5_valid = pin_verdict_valid[5];
  assign verdict5_color = pin_verdict_color[5];
  assign verdict5_action = pin_verdict_action[5];

  assign pin_desc_valid[6] = desc6_valid;
  assign pin_desc_child[6] = desc6_child;
  assign pin_desc_length[6] = desc6_length;
  assign pin_desc_color[6] = desc6_color;
  assign desc6_ready = pin_desc_ready[6];
  assign verdict6_valid = pin_verdict_valid[6];
  assign verdict6_color = pin_verdict_color[6];
  assign verdict6_action = pin_verdict_action[6];

  assign pin_desc_valid[7] = desc7_valid;
  assign pin_desc_child[7] = desc7_child;
  assign pin_desc_length[7] = desc7_length;
  assign pin_desc_color[7] = desc7_color;
  assign desc7_ready = pin_desc_ready[7];
  assign verdict7_valid = pin_verdict_valid[7];
  assign verdict7_color = pin_verdict_color[7];
  assign verdict7_action = pin_verdict_action[7];

  policer_top_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_reset_n (port_reset_n),
    .pipe_reset_n (pipe_reset_n),
    .core_reset_n (core_reset_n)
  );

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_station
    policer_top_station u_station (
      .clk                  (clk),
      .port_reset_n         (port_reset_n),
      .pipe_reset_n         (pipe_reset_n[pipe]),
      .desc_valid           (pin_desc_valid[pipe]),
      .desc_child           (pin_desc_child[pipe]),
      .desc_length          (pin_desc_length[pipe]),
      .desc_color           (pin_desc_color[pipe]),
      .desc_ready           (pin_desc_ready[pipe]),
      .verdict_valid        (pin_verdict_valid[pipe]),
      .verdict_color        (pin_verdict_color[pipe]),
      .verdict_action       (pin_verdict_action[pipe]),
      .slice_desc_valid     (slice_desc_valid[pipe]),
      .slice_desc_child     (slice_desc_child[pipe]),
      .slice_desc_length    (slice_desc_length[pipe]),
      .slice_desc_color     (slice_desc_color[pipe]),
      .slice_desc_ready     (slice_desc_ready[pipe]),
      .slice_verdict_valid  (slice_verdict_valid[pipe]),
      .slice_verdict_color  (slice_verdict_color[pipe]),
      .slice_verdict_action (slice_verdict_action[pipe])
    );
  end

  // slices, on the ring in the order 2, 0, 1, 3, 5, 7, 6, 4 from the top
  policer_slice u_slice0 (
    .clk             (clk),
    .rst_n           (pipe_reset_n[0]),
    .slice_id        (3'd0),
    .desc_valid      (slice_desc_valid[0]),
    .desc_child      (slice_desc_child[0]),
    .desc_length     (slice_desc_length[0]),
    .desc_color      (slice_desc_color[0]),
    .desc_ready      (slice_desc_ready[0]),
    .init_done       (slice_init_done[0]),
    .verdict_valid   (slice_verdict_valid[0]),
    .verdict_color   (slice_verdict_color[0]),
    .verdict_action  (slice_verdict_action[0]),
    .verdict_length  (slice_verdict_length[0]),
    .ring_in_valid   (hop_valid[1]),
    .ring_in_kind    (hop_kind[1]),
    .ring_in_opcode  (hop_opcode[1]),
    .ring_in_slice   (hop_slice[1]),
    .ring_in_table   (hop_table[1]),
    .ring_in_index   (hop_index[1]),
    .ring_in_data    (hop_data[1]),
    .ring_in_error   (hop_error[1]),
    .ring_out_valid  (hop_valid[2]),
    .ring_out_kind   (hop_kind[2]),
    .ring_out_opcode (hop_opcode[2]),
    .ring_out_slice  (hop_slice[2]),
    .ring_out_table  (hop_table[2]),
    .ring_out_index  (hop_index[2]),
    .ring_out_data   (hop_data[2]),
    .ring_out_error  (hop_error[2]),
    .time_now        (time_now),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_in[0]),
    .scan_out        (slice_scan_out[0])
  );

  policer_slice u_slice1 (
    .clk             (clk),
    .rst_n           (pipe_reset_n[1]),
    .slice_id        (3'd1),
    .desc_valid      (slice_desc_valid[1]),
    .desc_child      (slice_desc_child[1]),
    .desc_length     (slice_desc_length[1]),
    .desc_color      (slice_desc_color[1]),
    .desc_ready      (slice_desc_ready[1]),
    .init_done       (slice_init_done[1]),
    .verdict_valid   (slice_verdict_valid[1]),
    .verdict_color   (slice_verdict_color[1]),
    .verdict_action  (slice_verdict_action[1]),
    .verdict_length  (slice_verdict_length[1]),
    .ring_in_valid   (hop_valid[2]),
    .ring_in_kind    (hop_kind[2]),
    .ring_in_opcode  (hop_opcode[2]),
    .ring_in_slice   (hop_slice[2]),
    .ring_in_table   (hop_table[2]),
    .ring_in_index   (hop_index[2]),
    .ring_in_data    (hop_data[2]),
    .ring_in_error   (hop_error[2]),
    .ring_out_valid  (hop_valid[3]),
    .ring_out_kind   (hop_kind[3]),
    .ring_out_opcode (hop_opcode[3]),
    .ring_out_slice  (hop_slice[3]),
    .ring_out_table  (hop_table[3]),
    .ring_out_index  (hop_index[3]),
    .ring_out_data   (hop_data[3]),
    .ring_out_error  (hop_error[3]),
    .time_now        (time_now),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_in[1]),
    .scan_out        (slice_scan_out[1])
  );

  policer_slice u_slice2 (
    .clk             (clk),
    .rst_n           (pipe_reset_n[2]),
    .slice_id        (3'd2),
    .desc_valid      (slice_desc_valid[2]),
    .desc_child      (slice_desc_child[2]),
    .desc_length     (slice_desc_length[2]),
    .desc_color      (slice_desc_color[2]),
    .desc_ready      (slice_desc_ready[2]),
    .init_done       (slice_init_done[2]),
    .verdict_valid   (slice_verdict_valid[2]),
    .verdict_color   (slice_verdict_color[2]),
    .verdict_action  (slice_verdict_action[2]),
    .verdict_length  (slice_verdict_length[2]),
    .ring_in_valid   (hop_valid[0]),
    .ring_in_kind    (hop_kind[0]),
    .ring_in_opcode  (hop_opcode[0]),
    .ring_in_slice   (hop_slice[0]),
    .ring_in_table   (hop_table[0]),
    .ring_in_index   (hop_index[0]),
    .ring_in_data    (hop_data[0]),
    .ring_in_error   (hop_error[0]),
    .ring_out_valid  (hop_valid[1]),
    .ring_out_kind   (hop_kind[1]),
    .ring_out_opcode (hop_opcode[1]),
    .ring_out_slice  (hop_slice[1]),
    .ring_out_table  (hop_table[1]),
    .ring_out_index  (hop_index[1]),
    .ring_out_data   (hop_data[1]),
    .ring_out_error  (hop_error[1]),
    .time_now        (time_now),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_in[2]),
    .scan_out        (slice_scan_out[2])
  );

  policer_slice u_slice3 (
    .clk             (clk),
    .rst_n           (pipe_reset_n[3]),
    .slice_id        (3'd3),
    .desc_valid      (slice_desc_valid[3]),
    .desc_child      (slice_desc_child[3]),
    .desc_length     (slice_desc_length[3]),
    .desc_color      (slice_desc_color[3]),
    .desc_ready      (slice_desc_ready[3]),
    .init_done       (slice_init_done[3]),
    .verdict_valid   (slice_verdict_valid[3]),
    .verdict_color   (slice_verdict_color[3]),
    .verdict_action  (slice_verdict_action[3]),
    .verdict_length  (slice_verdict_length[3]),
    .ring_in_valid   (hop_valid[3]),
    .ring_in_kind    (hop_kind[3]),
    .ring_in_opcode  (hop_opcode[3]),
    .ring_in_slice   (hop_slice[3]),
    .ring_in_table   (hop_table[3]),
    .ring_in_index   (hop_index[3]),
    .ring_in_data    (hop_data[3]),
    .ring_in_error   (hop_error[3]),
    .ring_out_valid  (hop_valid[4]),
    .ring_out_kind   (hop_kind[4]),
    .ring_out_opcode (hop_opcode[4]),
    .ring_out_slice  (hop_slice[4]),
    .ring_out_table  (hop_table[4]),
    .ring_out_index  (hop_index[4]),
    .ring_out_data   (hop_data[4]),
    .ring_out_error  (hop_error[4]),
    .time_now        (time_now),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_in[3]),
    .scan_out        (slice_scan_out[3])
  );

  policer_slice u_slice4 (
    .clk             (clk),
    .rst_n           (pipe_reset_n[4]),
    .slice_id        (3'd4),
    .desc_valid      (slice_desc_valid[4]),
    .desc_child      (slice_desc_child[4]),
    .desc_length     (slice_desc_length[4]),
    .desc_color      (slice_desc_color[4]),
    .desc_ready      (slice_desc_ready[4]),
    .init_done       (slice_init_done[4]),
    .verdict_valid   (slice_verdict_valid[4]),
    .verdict_color   (slice_verdict_color[4]),
    .verdict_action  (slice_verdict_action[4]),
    .verdict_length  (slice_verdict_length[4]),
    .ring_in_valid   (hop_valid[7]),
    .ring_in_kind    (hop_kind[7]),
    .ring_in_opcode  (hop_opcode[7]),
    .ring_in_slice   (hop_slice[7]),
    .ring_in_table   (hop_table[7]),
    .ring_in_index   (hop_index[7]),
    .ring_in_data    (hop_data[7]),
    .ring_in_error   (hop_error[7]),
    .ring_out_valid  (hop_valid[8]),
    .ring_out_kind   (hop_kind[8]),
    .ring_out_opcode (hop_opcode[8]),
    .ring_out_slice  (hop_slice[8]),
    .ring_out_table  (hop_table[8]),
    .ring_out_index  (hop_index[8]),
    .ring_out_data   (hop_data[8]),
    .ring_out_error  (hop_error[8]),
    .time_now        (time_now),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_in[4]),
    .scan_out        (slice_scan_out[4])
  );

  policer_slice u_slice5 (
    .clk             (clk),
    .rst_n           (pipe_reset_n[5]),
    .slice_id        (3'd5),
    .desc_valid      (slice_desc_valid[5]),
    .desc_child      (slice_desc_child[5]),
    .desc_length     (slice_desc_length[5]),
    .desc_color      (slice_desc_color[5]),
    .desc_ready      (slice_desc_ready[5]),
    .init_done       (slice_init_done[5]),
    .verdict_valid   (slice_verdict_valid[5]),
    .verdict_color   (slice_verdict_color[5]),
    .verdict_action  (slice_verdict_action[5]),
    .verdict_length  (slice_verdict_length[5]),
    .ring_in_valid   (hop_valid[4]),
    .ring_in_kind    (hop_kind[4]),
    .ring_in_opcode  (hop_opcode[4]),
    .ring_in_slice   (hop_slice[4]),
    .ring_in_table   (hop_table[4]),
    .ring_in_index   (hop_index[4]),
    .ring_in_data    (hop_data[4]),
    .ring_in_error   (hop_error[4]),
    .ring_out_valid  (hop_valid[5]),
    .ring_out_kind   (hop_kind[5]),
    .ring_out_opcode (hop_opcode[5]),
    .ring_out_slice  (hop_slice[5]),
    .ring_out_table  (hop_table[5]),
    .ring_out_index  (hop_index[5]),
    .ring_out_data   (hop_data[5]),
    .ring_out_error  (hop_error[5]),
    .time_now        (time_now),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_in[5]),
    .scan_out        (slice_scan_out[5])
  );

  policer_slice u_slice6 (
    .clk             (clk),
    .rst_n           (pipe_reset_n[6]),
    .slice_id        (3'd6),
    .desc_valid      (slice_desc_valid[6]),
    .desc_child      (slice_desc_child[6]),
    .desc_length     (slice_desc_length[6]),
    .desc_color      (slice_desc_color[6]),
    .desc_ready      (slice_desc_ready[6]),
    .init_done       (slice_init_done[6]),
    .verdict_valid   (slice_verdict_valid[6]),
    .verdict_color   (slice_verdict_color[6]),
    .verdict_action  (slice_verdict_action[6]),
    .verdict_length  (slice_verdict_length[6]),
    .ring_in_valid   (hop_valid[6]),
    .ring_in_kind    (hop_kind[6]),
    .ring_in_opcode  (hop_opcode[6]),
    .ring_in_slice   (hop_slice[6]),
    .ring_in_table   (hop_table[6]),
    .ring_in_index   (hop_index[6]),
    .ring_in_data    (hop_data[6]),
    .ring_in_error   (hop_error[6]),
    .ring_out_valid  (hop_valid[7]),
    .ring_out_kind   (hop_kind[7]),
    .ring_out_opcode (hop_opcode[7]),
    .ring_out_slice  (hop_slice[7]),
    .ring_out_table  (hop_table[7]),
    .ring_out_index  (hop_index[7]),
    .ring_out_data   (hop_data[7]),
    .ring_out_error  (hop_error[7]),
    .time_now        (time_now),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_in[6]),
    .scan_out        (slice_scan_out[6])
  );

  policer_slice u_slice7 (
    .clk             (clk),
    .rst_n           (pipe_reset_n[7]),
    .slice_id        (3'd7),
    .desc_valid      (slice_desc_valid[7]),
    .desc_child      (slice_desc_child[7]),
    .desc_length     (slice_desc_length[7]),
    .desc_color      (slice_desc_color[7]),
    .desc_ready      (slice_desc_ready[7]),
    .init_done       (slice_init_done[7]),
    .verdict_valid   (slice_verdict_valid[7]),
    .verdict_color   (slice_verdict_color[7]),
    .verdict_action  (slice_verdict_action[7]),
    .verdict_length  (slice_verdict_length[7]),
    .ring_in_valid   (hop_valid[5]),
    .ring_in_kind    (hop_kind[5]),
    .ring_in_opcode  (hop_opcode[5]),
    .ring_in_slice   (hop_slice[5]),
    .ring_in_table   (hop_table[5]),
    .ring_in_index   (hop_index[5]),
    .ring_in_data    (hop_data[5]),
    .ring_in_error   (hop_error[5]),
    .ring_out_valid  (hop_valid[6]),
    .ring_out_kind   (hop_kind[6]),
    .ring_out_opcode (hop_opcode[6]),
    .ring_out_slice  (hop_slice[6]),
    .ring_out_table  (hop_table[6]),
    .ring_out_index  (hop_index[6]),
    .ring_out_data   (hop_data[6]),
    .ring_out_error  (hop_error[6]),
    .time_now        (time_now),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_in[7]),
    .scan_out        (slice_scan_out[7])
  );

  policer_top_ring u_ring (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .send            (ring_send),
    .send_opcode     (ring_opcode),
    .send_slice      (ring_slice),
    .send_table      (ring_table),
    .send_index      (ring_index),
    .send_data       (ring_data),
    .return_valid    (ring_return_valid),
    .return_kind     (ring_return_kind),
    .return_error    (ring_return_error),
    .return_data     (ring_return_data),
    .ring_out_valid  (hop_valid[0]),
    .ring_out_kind   (hop_kind[0]),
    .ring_out_opcode (hop_opcode[0]),
    .ring_out_slice  (hop_slice[0]),
    .ring_out_table  (hop_table[0]),
    .ring_out_index  (hop_index[0]),
    .ring_out_data   (hop_data[0]),
    .ring_out_error  (hop_error[0]),
    .ring_in_valid   (hop_valid[8]),
    .ring_in_kind    (hop_kind[8]),
    .ring_in_opcode  (hop_opcode[8]),
    .ring_in_slice   (hop_slice[8]),
    .ring_in_table   (hop_table[8]),
    .ring_in_index   (hop_index[8]),
    .ring_in_data    (hop_data[8]),
    .ring_in_error   (hop_error[8])
  );

  policer_top_config u_config (
    .clk               (clk),
    .port_reset_n      (port_reset_n),
    .core_reset_n      (core_reset_n),
    .cfg_in_valid      (cfg_in_valid),
    .cfg_in_data       (cfg_in_data),
    .cfg_in_last       (cfg_in_last),
    .cfg_in_ready      (cfg_in_ready),
    .cfg_out_valid     (cfg_out_valid),
    .cfg_out_data      (cfg_out_data),
    .cfg_out_last      (cfg_out_last),
    .cfg_out_ready     (cfg_out_ready),
    .init_done         (slice_init_done),
    .ring_send         (ring_send),
    .ring_opcode       (ring_opcode),
    .ring_slice        (ring_slice),
    .ring_table        (ring_table),
    .ring_index        (ring_index),
    .ring_data         (ring_data),
    .ring_return_valid (ring_return_valid),
    .ring_return_kind  (ring_return_kind),
    .ring_return_error (ring_return_error),
    .ring_return_data  (ring_return_data),
    .write_tick_cycles (write_tick_cycles),
    .write_tick_count  (write_tick_count),
    .write_counter     (write_counter),
    .counter_index     (counter_index),
    .write_value       (write_value),
    .clear_counter     (clear_counter),
    .tick_cycles       (tick_cycles),
    .tick_count        (time_now),
    .counter_value     (counter_value)
  );

  // time_now leaves the tick counter register with no station, so a
  // descriptor is metered at the tick count seven cycles before its verdict
  policer_top_time #(
    .RESET_LAG (3)
  ) u_time (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .write_tick_cycles (write_tick_cycles),
    .write_tick_count  (write_tick_count),
    .write_value       (write_value[15:0]),
    .tick_cycles       (tick_cycles),
    .tick_count        (time_now)
  );

  policer_top_counters u_counters (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .verdict_valid  (slice_verdict_valid),
    .verdict_color  (slice_verdict_color),
    .verdict_action (slice_verdict_action),
    .verdict_length (slice_verdict_length),
    .write_enable   (write_counter),
    .write_index    (counter_index),
    .write_value    (write_value),
    .clear_enable   (clear_counter),
    .read_index     (counter_index),
    .read_value     (counter_value)
  );

  policer_top_scan u_scan (
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .slice_scan_in  (slice_scan_in),
    .slice_scan_out (slice_scan_out)
  );

endmodule
