module policer_top_ring (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        send,
  input  logic [1:0]  send_opcode,
  input  logic [3:0]  send_slice,
  input  logic [3:0]  send_table,
  input  logic [15:0] send_index,
  input  logic [63:0] send_data,
  output logic        return_valid,
  output logic        return_kind,
  output logic        return_error,
  output logic [63:0] return_data,

  output logic        ring_out_valid,
  output logic        ring_out_kind,
  output logic [1:0]  ring_out_opcode,
  output logic [3:0]  ring_out_slice,
  output logic [3:0]  ring_out_table,
  output logic [15:0] ring_out_index,
  output logic [63:0] ring_out_data,
  output logic        ring_out_error,

  input  logic        ring_in_valid,
  input  logic        ring_in_kind,
  input  logic [1:0]  ring_in_opcode,
  input  logic [3:0]  ring_in_slice,
  input  logic [3:0]  ring_in_table,
  input  logic [15:0] ring_in_index,
  input  logic [63:0] ring_in_data,
  input  logic        ring_in_error
);

  logic unused_return_fields;

  // head of the ring, a request for one cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_opcode <= 2'd0;
      ring_out_slice <= 4'd0;
      ring_out_table <= 4'd0;
      ring_out_index <= 16'd0;
      ring_out_data <= 64'd0;
    end else begin
      ring_out_valid <= send;
      if (send) begin
        ring_out_opcode <= send_opcode;
        ring_out_slice <= send_slice;
        ring_out_table <= send_table;
        ring_out_index <= send_index;
        ring_out_data <= send_data;
      end
    end
  end

  assign ring_out_kind = 1'b0;
  assign ring_out_error = 1'b0;

  // tail of the ring
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_kind <= ring_in_kind;
    return_error <= ring_in_error;
    return_data <= ring_in_data;
  end

  // one request is outstanding, so the returning fields are those sent
  assign unused_return_fields = ^{ring_in_opcode, ring_in_slice, ring_in_table, ring_in_index};

endmodule
