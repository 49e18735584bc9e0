// Spectrum group: record writer, record buffers, engine, cross-spectrum and sequencer.
module pna_spectrum #(
  parameter MULTIPLIERS = 2
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_mode,

  // RESIDUAL STREAM
  input  wire        res_start,
  input  wire        res_end,
  input  wire        res_valid,
  input  wire [12:0] res_pos,
  input  wire [15:0] res0,
  input  wire [15:0] res1,

  // FRONT CONTROL
  output wire        run_active,
  output wire [1:0]  cfg_fit,

  // CORE ACCESS
  input  wire        core_request,
  input  wire [11:2] core_address,
  input  wire        core_write,
  input  wire [31:0] core_write_data,
  input  wire [3:0]  core_strobe,
  output wire        core_done,
  output wire [31:0] core_read_data,
  output wire        core_error,

  // STATUS
  output wire        seq_idle,
  output wire        seq_done
);

  // RUN AND RECORD EVENTS
  wire [11:0] run_offset;
  wire [4:0]  run_reference;
  wire        admit;
  wire [1:0]  buffer_free;
  wire        claim;
  wire        claim_buffer;
  wire        release_record;
  wire        release_buffer;
  wire        drop;
  wire        record_full;
  wire        record_done;
  wire        done_buffer;
  wire [1:0]  done_shift;
  wire [1:0]  writer_owns;
  wire [1:0]  engine_owns;
  wire [1:0]  cross_owns;

  // WRITER PORT
  wire        write_enable;
  wire        write_buffer;
  wire        write_bank;
  wire [7:0]  write_row;
  wire [31:0] write_data;

  // ENGINE
  wire        engine_start;
  wire [1:0]  engine_first_shift;
  wire        engine_done;
  wire [4:0]  engine_exponent;
  wire        engine_bank0_enable;
  wire        engine_bank0_write;
  wire [7:0]  engine_bank0_address;
  wire [31:0] engine_bank0_write_data;
  wire [31:0] engine_bank0_read_data;
  wire        engine_bank1_enable;
  wire        engine_bank1_write;
  wire [7:0]  engine_bank1_address;
  wire [31:0] engine_bank1_write_data;
  wire [31:0] engine_bank1_read_data;

  // CROSS-SPECTRUM
  wire        pass_start;
  wire        pass_first;
  wire [4:0]  pass_exponent;
  wire        pass_done;
  wire        saturation;
  wire        cross_bank0_enable;
  wire [7:0]  cross_bank0_address;
  wire [31:0] cross_bank0_read_data;
  wire        cross_bank1_enable;
  wire [7:0]  cross_bank1_address;
  wire [31:0] cross_bank1_read_data;
  wire        read_request;
  wire [10:0] read_pulses;
  wire        read_done;
  wire [31:0] read_data;

  // TABLES
  wire        window_request;
  wire        window_done;
  wire [15:0] window_read_data;
  wire        twiddle_request;
  wire        twiddle_done;
  wire [31:0] twiddle_read_data;

  pna_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .core_request       (core_request),
    .core_address       (core_address),
    .core_write         (core_write),
    .core_write_data    (core_write_data),
    .core_done          (core_done),
    .core_read_data     (core_read_data),
    .core_error         (core_error),
    .run_active         (run_active),
    .seq_idle           (seq_idle),
    .seq_done           (seq_done),
    .run_fit            (cfg_fit),
    .run_offset         (run_offset),
    .run_reference      (run_reference),
    .admit              (admit),
    .claim              (claim),
    .claim_buffer       (claim_buffer),
    .release_record     (release_record),
    .release_buffer     (release_buffer),
    .drop               (drop),
    .record_full        (record_full),
    .record_done        (record_done),
    .done_buffer        (done_buffer),
    .done_shift         (done_shift),
    .buffer_free        (buffer_free),
    .writer_owns        (writer_owns),
    .engine_owns        (engine_owns),
    .cross_owns         (cross_owns),
    .engine_start       (engine_start),
    .engine_first_shift (engine_first_shift),
    .engine_done        (engine_done),
    .engine_exponent    (engine_exponent),
    .pass_start         (pass_start),
    .pass_first         (pass_first),
    .pass_exponent      (pass_exponent),
    .pass_done          (pass_done),
    .saturation         (saturation),
    .read_request       (read_request),
    .read_pulses        (read_pulses),
    .read_done          (read_done),
    .read_data          (read_data),
    .window_request     (window_request),
    .window_done        (window_done),
    .window_read_data   (window_read_data),
    .twiddle_request    (twiddle_request),
    .twiddle_done       (twiddle_done),
    .twiddle_read_data  (twiddle_read_data)
  );

  pna_window u_window (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_mode        (scan_mode),
    .res_start        (res_start),
    .res_end          (res_end),
    .res_valid        (res_valid),
    .res_pos          (res_pos),
    .res0             (res0),
    .res1             (res1),
    .run_active       (run_active),
    .admit            (admit),
    .record_offset    (run_offset),
    .buffer_free      (buffer_free),
    .claim            (claim),
    .claim_buffer     (claim_buffer),
    .release_record   (release_record),
    .release_buffer   (release_buffer),
    .drop             (drop),
    .record_full      (record_full),
    .record_done      (record_done),
    .done_buffer      (done_buffer),
    .done_shift       (done_shift),
    .write_enable     (write_enable),
    .write_buffer     (write_buffer),
    .write_bank       (write_bank),
    .write_row        (write_row),
    .write_data       (write_data),
    .table_request    (window_request),
    .table_write      (core_write),
    .table_index      (core_address[9:2]),
    .table_write_data (core_write_data[15:0]),
    .table_strobe     (core_strobe[1:0]),
    .table_done       (window_done),
    .table_read_data  (window_read_data)
  );

  pna_record u_record (
    .clk                     (clk),
    .scan_mode               (scan_mode),
    .writer_owns             (writer_owns),
    .engine_owns             (engine_owns),
    .cross_owns              (cross_owns),
    .write_enable            (write_enable),
    .write_buffer            (write_buffer),
    .write_bank              (write_bank),
    .write_row               (write_row),
    .write_data              (write_data),
    .engine_bank0_enable     (engine_bank0_enable),
    .engine_bank0_write      (engine_bank0_write),
    .engine_bank0_address    (engine_bank0_address),
    .engine_bank0_write_data (engine_bank0_write_data),
    .engine_bank0_read_data  (engine_bank0_read_data),
    .engine_bank1_enable     (engine_bank1_enable),
    .engine_bank1_write      (engine_bank1_write),
    .engine_bank1_address    (engine_bank1_address),
    .engine_bank1_write_data (engine_bank1_write_data),
    .engine_bank1_read_data  (engine_bank1_read_data),
    .cross_bank0_enable      (cross_bank0_enable),
    .cross_bank0_address     (cross_bank0_address),
    .cross_bank0_read_data   (cross_bank0_read_data),
    .cross_bank1_enable      (cross_bank1_enable),
    .cross_bank1_address     (cross_bank1_address),
    .cross_bank1_read_data   (cross_bank1_read_data)
  );

  pna_fft u_fft (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_mode        (scan_mode),
    .start            (engine_start),
    .first_shift      (engine_first_shift),
    .done             (engine_done),
    .exponent         (engine_exponent),
    .bank0_enable     (engine_bank0_enable),
    .bank0_write      (engine_bank0_write),
    .bank0_address    (engine_bank0_address),
    .bank0_write_data (engine_bank0_write_data),
    .bank0_read_data  (engine_bank0_read_data),
    .bank1_enable     (engine_bank1_enable),
    .bank1_write      (engine_bank1_write),
    .bank1_address    (engine_bank1_address),
    .bank1_write_data (engine_bank1_write_data),
    .bank1_read_data  (engine_bank1_read_data),
    .tw_request       (twiddle_request),
    .tw_write         (core_write),
    .tw_index         (core_address[8:2]),
    .tw_write_data    (core_write_data),
    .tw_strobe        (core_strobe),
    .tw_done          (twiddle_done),
    .tw_read_data     (twiddle_read_data)
  );

  pna_cross #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_cross (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .pass_start      (pass_start),
    .first_pass      (pass_first),
    .exponent        (pass_exponent),
    .ref_exponent    (run_reference),
    .pass_done       (pass_done),
    .saturation      (saturation),
    .bank0_enable    (cross_bank0_enable),
    .bank0_address   (cross_bank0_address),
    .bank0_read_data (cross_bank0_read_data),
    .bank1_enable    (cross_bank1_enable),
    .bank1_address   (cross_bank1_address),
    .bank1_read_data (cross_bank1_read_data),
    .read_request    (read_request),
    .read_bin        (core_address[10:3]),
    .read_imag       (core_address[2]),
    .read_fit        (cfg_fit),
    .read_pulses     (read_pulses),
    .read_done       (read_done),
    .read_data       (read_data)
  );

endmodule
