module policer_slice_parent_map
  import policer_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   init_active,
  input  logic [6:0]             init_index,
  input  logic                   pin_valid,
  input  logic [CHILD_BITS-1:0]  pin_child,
  input  logic [CHILD_BITS-1:0]  lookup_child,
  output logic [PARENT_BITS-1:0] lookup_parent,
  input  logic                   read_pending,
  input  logic                   read_enable,
  input  logic [CHILD_BITS-1:0]  read_child,
  output logic [PARENT_BITS-1:0] read_parent,
  input  logic                   write_enable,
  input  logic [CHILD_BITS-1:0]  write_child,
  input  logic [PARENT_BITS-1:0] write_parent
);

  // Above 512 children the flops with their write decode and read would be
  // about half the slice, so the map is held in two SRAM copies instead.
  localparam bit IN_SRAM = CHILDREN > 512;
  localparam int FLOP_BANKS = IN_SRAM ? 0 : CHILD_BANKS;

  logic [PARENT_BITS-1:0] parent_of [CHILDREN];
  logic [PARENT_BITS-1:0] sram_lookup_parent;
  logic [PARENT_BITS-1:0] sram_read_parent;

  // one gated clock per bank of 128 children
  for (genvar bank = 0; bank < FLOP_BANKS; bank++) begin : g_bank
    logic bank_enable;
    logic bank_clock;

    assign bank_enable = !reset_n || (write_enable && 32'(write_child) / 128 == bank);

    policer_clock_gate u_clock_gate (
      .clk(clk),
      .enable(bank_enable),
      .test_enable(scan_en),
      .gated_clock(bank_clock)
    );

    for (genvar entry = bank * 128; entry < bank * 128 + 128; entry++) begin : g_entry
      logic [PARENT_BITS-1:0] parent;

      always_ff @(posedge bank_clock) begin
        if (!reset_n) begin
          parent <= PARENT_BITS'(entry % PARENTS);
        end else if (write_enable && write_child == CHILD_BITS'(entry)) begin
          parent <= write_parent;
        end
      end

      assign parent_of[entry] = parent;
    end
  end

  if (IN_SRAM) begin : g_sram
    logic                   write_word;
    logic [6:0]             write_address;
    logic [63:0]            write_mask;
    logic [63:0]            write_data;
    logic [63:0]            lookup_word;
    logic [63:0]            read_word;
    logic [PARENT_BITS-1:0] lookup_field;

    // writes to both copies: a whole word of reset parents from the sweep,
    // or one child's field by the mask
    assign write_word = init_active || write_enable;
    assign write_address = init_active ? init_index : write_child[CHILD_BITS-1:3];

    always_comb begin
      write_mask = {64{init_active}};
      write_data = '0;
      for (int field = 0; field < 8; field++) begin
        if (write_child[2:0] == 3'(field)) begin
          write_mask[7 * field +: 7] = '1;
        end
        write_data[7 * field +: 7] = init_active ? {init_index[3:0], 3'(field)} : write_parent;
      end
    end

    // lookup copy, addressed from the pins at the edge of the pin registers
    policer_ram_parent_map u_lookup (
      .clk(clk),
      .scan_en(scan_en),
      .read_clock_enable(pin_valid),
      .read_enable(pin_valid),
      .read_address(pin_child[CHILD_BITS-1:3]),
      .read_data(lookup_word),
      .write_enable(write_word),
      .write_address(write_address),
      .write_mask(write_mask),
      .write_data(write_data)
    );

    // Configuration reads, in the pin cycle without a descriptor that a read
    // waits for. No map write meets them, as the ring serves one request at a
    // time.
    policer_ram_parent_map u_copy (
      .clk(clk),
      .scan_en(scan_en),
      .read_clock_enable(read_pending),
      .read_enable(read_enable),
      .read_address(read_child[CHILD_BITS-1:3]),
      .read_data(read_word),
      .write_enable(write_word),
      .write_address(write_address),
      .write_mask(write_mask),
      .write_data(write_data)
    );

    // A read at the edge of a write to its word returns the old word. The
    // lookup therefore takes the parent of a map write to its child at that
    // edge, and the reset parent while the sweep has not passed its word,
    // which a descriptor admitted just before a short reset can see.
    logic                   last_write_valid;
    logic [CHILD_BITS-1:0]  last_write_child;
    logic [PARENT_BITS-1:0] last_write_parent;
    logic                   sweep_active_before;
    logic [6:0]             sweep_index_before;
    logic                   sweep_ahead;
    logic                   last_write_match;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        last_write_valid <= 1'b0;
      end else begin
        last_write_valid <= write_enable;
      end
      last_write_child <= write_child;
      last_write_parent <= write_parent;
      sweep_active_before <= init_active;
      sweep_index_before <= init_index;
    end

    assign sweep_ahead = sweep_active_before && sweep_index_before <= lookup_child[CHILD_BITS-1:3];
    assign last_write_match = last_write_valid && last_write_child == lookup_child;
    assign lookup_field = lookup_word[7 * lookup_child[2:0] +: 7];

    always_comb begin
      if (sweep_ahead) begin
        sram_lookup_parent = lookup_child[PARENT_BITS-1:0];
      end else if (last_write_match) begin
        sram_lookup_parent = last_write_parent;
      end else begin
        sram_lookup_parent = lookup_field;
      end
    end

    assign sram_read_parent = read_word[7 * read_child[2:0] +: 7];
  end

  assign lookup_parent = IN_SRAM ? sram_lookup_parent : parent_of[lookup_child];
  assign read_parent = IN_SRAM ? sram_read_parent : lookup_parent;

endmodule
