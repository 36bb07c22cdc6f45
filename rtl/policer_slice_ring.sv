module policer_slice_ring
  import policer_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic [2:0]             slice_id,
  input  logic                   ring_in_valid,
  input  logic                   ring_in_kind,
  input  logic [1:0]             ring_in_opcode,
  input  logic [3:0]             ring_in_slice,
  input  logic [3:0]             ring_in_table,
  input  logic [15:0]            ring_in_index,
  input  logic [63:0]            ring_in_data,
  input  logic                   ring_in_error,
  output logic                   ring_out_valid,
  output logic                   ring_out_kind,
  output logic [1:0]             ring_out_opcode,
  output logic [3:0]             ring_out_slice,
  output logic [3:0]             ring_out_table,
  output logic [15:0]            ring_out_index,
  output logic [63:0]            ring_out_data,
  output logic                   ring_out_error,
  output logic                   request_valid,
  output logic                   request_urgent,
  output logic                   request_write,
  output logic [3:0]             request_table,
  output logic [CHILD_BITS-1:0]  request_child,
  output logic [63:0]            request_data,
  input  logic                   request_issued,
  input  logic [63:0]            read_data,
  output logic                   map_read_pending,
  input  logic                   map_read_done,
  input  logic [PARENT_BITS-1:0] map_read_parent
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SLOT,
    ISSUED,
    MAP_READ,
    RESPOND
  } state_t;

  state_t      state;
  logic [2:0]  slice_id_pin;
  logic        take;
  logic [1:0]  request_opcode;
  logic [3:0]  request_slice;
  logic [15:0] request_index;
  logic        request_error;
  logic        request_error_seen;
  logic [3:0]  waited;

  always_ff @(posedge clk) begin
    slice_id_pin <= slice_id;
  end

  assign take = ring_in_valid && !ring_in_kind && ring_in_slice == {1'b0, slice_id_pin} && state == IDLE;

  // The request register follows the ring while idle and holds from the cycle
  // that takes a request, so its hundred enables wait on the state alone and
  // not on the compare of ring_in_slice at the pin. Nothing reads it in IDLE.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      request_opcode <= ring_in_opcode;
      request_slice <= ring_in_slice;
      request_table <= ring_in_table;
      request_index <= ring_in_index;
      request_data <= ring_in_data;
    end else if (state == ISSUED) begin
      request_data <= request_write ? 64'd0 : read_data;
    end else if (state == MAP_READ && map_read_done) begin
      request_data <= 64'(map_read_parent);
    end else if (state == DECODE && request_error) begin
      request_data <= 64'd0;
    end
  end

  // refused: unknown opcode or table, write to a state table, index out of range
  logic child_table;
  logic parent_table;
  logic index_in_range;

  assign request_write = request_opcode == OPCODE_WRITE;
  assign child_table = request_table == TABLE_CHILD_CONFIG || request_table == TABLE_CHILD_STATE || request_table == TABLE_PARENT_MAP;
  assign parent_table = request_table == TABLE_PARENT_CONFIG || request_table == TABLE_PARENT_STATE;
  assign index_in_range = child_table ? 32'(request_index) < CHILDREN : 32'(request_index) < PARENTS;
  assign request_error = request_opcode[1] || !(child_table || parent_table) || !index_in_range || (request_write && (request_table == TABLE_CHILD_STATE || request_table == TABLE_PARENT_STATE));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (request_error) begin
            state <= RESPOND;
          end else if (request_table == TABLE_PARENT_MAP && !request_write) begin
            state <= MAP_READ;
          end else begin
            state <= SLOT;
          end
        end
        SLOT: begin
          if (request_issued) begin
            state <= ISSUED;
          end
        end
        ISSUED: begin
          state <= RESPOND;
        end
        MAP_READ: begin
          if (map_read_done) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (!ring_in_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_error_seen <= 1'b0;
    end else if (state == DECODE) begin
      request_error_seen <= request_error;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      waited <= 4'd0;
    end else if (!waited[3]) begin
      waited <= waited + 4'd1;
    end
  end

  assign request_child = request_index[CHILD_BITS-1:0];
  assign request_valid = state == SLOT;
  assign request_urgent = waited[3];
  assign map_read_pending = state == MAP_READ;

  // one register a hop; a passing message goes ahead of a waiting response
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_kind <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid ? !take : state == RESPOND;
      if (ring_in_valid) begin
        ring_out_kind <= ring_in_kind;
      end else if (state == RESPOND) begin
        ring_out_kind <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_in_valid) begin
      ring_out_opcode <= ring_in_opcode;
      ring_out_slice <= ring_in_slice;
      ring_out_table <= ring_in_table;
      ring_out_index <= ring_in_index;
      ring_out_data <= ring_in_data;
      ring_out_error <= ring_in_error;
    end else if (state == RESPOND) begin
      ring_out_opcode <= request_opcode;
      ring_out_slice <= request_slice;
      ring_out_table <= request_table;
      ring_out_index <= request_index;
      ring_out_data <= request_data;
      ring_out_error <= request_error_seen;
    end
  end

endmodule
