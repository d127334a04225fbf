// Load stream: port register, element conditioning, A set 0 writes and the identity for V.
module svd_load (
  input  logic         clk,
  input  logic         rst_n,

  // job
  input  logic         start,
  input  logic [5:0]   words,          // m/2
  input  logic [5:0]   columns,        // n
  output logic         loading,        // from the start until A and V are written
  output logic         finished,       // one-cycle pulse at the end of loading
  output logic         load_error,
  output logic         nonfinite_input,

  // stream
  input  logic         load_valid,
  input  logic [127:0] load_data,
  input  logic         load_last,
  output logic         load_ready,

  // A set 0
  output logic         write_valid,
  output logic         write_parity,
  output logic [1:0]   write_region,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,

  // identity into V set 0, both macros at once
  output logic         identity_valid,
  output logic [7:0]   identity_address,
  output logic [127:0] identity_even,
  output logic [127:0] identity_odd
);

  localparam logic [63:0] CANONICAL_NAN = 64'h7FF8_0000_0000_0000;
  localparam logic [63:0] ONE = 64'h3FF0_0000_0000_0000;

  // Subnormals become zero with their sign, every NaN the canonical NaN.
  function automatic logic flushed(logic [63:0] x);
    return x[62:52] == 11'h000;
  endfunction

  function automatic logic exponent_all_ones(logic [63:0] x);
    return x[62:52] == 11'h7FF;
  endfunction

  function automatic logic not_a_number(logic [63:0] x);
    return x[62:52] == 11'h7FF && x[51:0] != '0;
  endfunction

  function automatic logic [63:0] condition(logic [63:0] x, logic flush, logic nan);
    if (flush) begin
      condition = {x[63], 63'd0};
    end else if (nan) begin
      condition = CANONICAL_NAN;
    end else begin
      condition = x;
    end
  endfunction

  // ACCEPT
  logic        ready_q;
  logic        accept;
  logic [4:0]  accept_column_q;
  logic [4:0]  accept_word_q;
  logic        accept_final;

  assign load_ready = ready_q & rst_n;
  assign accept = load_valid & ready_q;
  assign accept_final = {1'b0, accept_column_q} == columns - 6'd1
                        && {1'b0, accept_word_q} == words - 6'd1;

  logic         beat_valid_q;
  logic         beat_last_q;
  logic         beat_final_q;
  logic [4:0]   beat_column_q;
  logic [4:0]   beat_word_q;
  logic [127:0] beat_data_q;
  logic [1:0]   beat_flush_q;   // per half, low half in bit 0
  logic [1:0]   beat_nan_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= accept;
      if (start) begin
        ready_q <= 1'b1;
      end else if (accept && accept_final) begin
        ready_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      accept_column_q <= '0;
      accept_word_q <= '0;
    end else if (accept) begin
      if ({1'b0, accept_word_q} == words - 6'd1) begin
        accept_word_q <= '0;
        accept_column_q <= accept_column_q + 5'd1;
      end else begin
        accept_word_q <= accept_word_q + 5'd1;
      end
    end

  end

  // The port is registered every cycle, so load_valid drives only the
  // counters and not the 129 data flops. A beat is kept when beat_valid_q
  // shows it was taken. The class of each element is found from the port,
  // so that the write data leaves the beat register through a single gate
  // on its way to the twelve macros.
  always_ff @(posedge clk) begin
    beat_data_q <= load_data;
    beat_flush_q <= {flushed(load_data[127:64]), flushed(load_data[63:0])};
    beat_nan_q <= {not_a_number(load_data[127:64]), not_a_number(load_data[63:0])};
    beat_last_q <= load_last;
    beat_final_q <= accept_final;
    beat_column_q <= accept_column_q;
    beat_word_q <= accept_word_q;
  end

  // A WRITE
  assign write_valid = beat_valid_q;
  assign write_parity = beat_column_q[0];
  assign write_region = {1'b0, beat_column_q[4]};
  assign write_address = {beat_column_q[3:1], beat_word_q};
  assign write_data = {condition(beat_data_q[127:64], beat_flush_q[1], beat_nan_q[1]),
                       condition(beat_data_q[63:0], beat_flush_q[0], beat_nan_q[0])};

  // IDENTITY
  // V column 2q has 1.0 in row 2q (word q, low half) and column 2q+1 in
  // row 2q+1 (word q, high half).
  logic       identity_active_q;
  logic [3:0] identity_column_q;
  logic [3:0] identity_word_q;
  logic [4:0] identity_last;
  logic       diagonal;

  assign identity_last = columns[5:1] - 5'd1;
  assign diagonal = identity_column_q == identity_word_q;
  assign identity_valid = identity_active_q;
  assign identity_address = {identity_column_q, identity_word_q};
  assign identity_even = {64'd0, diagonal ? ONE : 64'd0};
  assign identity_odd = {diagonal ? ONE : 64'd0, 64'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      identity_active_q <= 1'b0;
    end else if (start) begin
      identity_active_q <= 1'b1;
    end else if (identity_active_q && {1'b0, identity_column_q} == identity_last
                 && {1'b0, identity_word_q} == identity_last) begin
      identity_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      identity_column_q <= '0;
      identity_word_q <= '0;
    end else if (identity_active_q) begin
      if ({1'b0, identity_word_q} == identity_last) begin
        identity_word_q <= '0;
        identity_column_q <= identity_column_q + 4'd1;
      end else begin
        identity_word_q <= identity_word_q + 4'd1;
      end
    end
  end

  // COMPLETION AND ERROR
  logic loading_q;
  logic beats_done_q;
  logic beat_nonfinite;

  // Judged on the beat register as received, ahead of the conditioning.
  assign beat_nonfinite = exponent_all_ones(beat_data_q[127:64]) | exponent_all_ones(beat_data_q[63:0]);

  assign loading = loading_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading_q <= 1'b0;
      beats_done_q <= 1'b0;
      load_error <= 1'b0;
      nonfinite_input <= 1'b0;
      finished <= 1'b0;
    end else begin
      finished <= 1'b0;
      if (start) begin
        loading_q <= 1'b1;
        beats_done_q <= 1'b0;
        load_error <= 1'b0;
        nonfinite_input <= 1'b0;
      end else begin
        if (beat_valid_q && beat_final_q) begin
          beats_done_q <= 1'b1;
        end
        if (beat_valid_q && beat_last_q != beat_final_q) begin
          load_error <= 1'b1;
        end
        if (beat_valid_q && beat_nonfinite) begin
          nonfinite_input <= 1'b1;
        end
        if (loading_q && beats_done_q && !identity_active_q) begin
          loading_q <= 1'b0;
          finished <= 1'b1;
        end
      end
    end
  end

endmodule
