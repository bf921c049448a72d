`timescale 1ns/1ps
// ============================================================================
// okenite_dpd_swap_tb.sv : one table through every refresh and burst
// ============================================================================

// Accesses seen at the two table macros, and the number bound
package table_pins;
  int tables_bound;
  int core_edges;
  int write_table [$];
  int write_address [$];
  int read_table [$];
  int read_address [$];
  int read_edge [$];

  // Index of the first key that the instance path holds, or -1
  function automatic int key_index(input string path, input string keys [$]);
    foreach (keys[index])
      for (int at = 0; at + keys[index].len() <= path.len(); at++)
        if (path.substr(at, at + keys[index].len() - 1) == keys[index])
          return index;
    return -1;
  endfunction
endpackage

// ============================================================================
// Write monitor, bound to the 256x64 SRAM macro
// ============================================================================
// The macros keep their instance names in the hierarchical RTL and in the
// flattened RTL of the mutant runs, so the monitor finds its table from the
// instance path. The capture SRAMs use the same macro and are left out.
module table_write_monitor (
  input wire       clk,
  input wire       ce_in,
  input wire       we_in,
  input wire [7:0] addr_in
);
  int table_index;

  initial begin
    table_index = table_pins::key_index($sformatf("%m"), '{"u_tbl0.", "u_tbl1."});
    if (table_index >= 0)
      table_pins::tables_bound++;
  end

  // Pins read at the macro's own edge hold the values that it writes with.
  always @(posedge clk)
    if (table_index >= 0 && ce_in === 1'b1 && we_in === 1'b1) begin
      table_pins::write_table.push_back(table_index);
      table_pins::write_address.push_back(int'(addr_in));
    end
endmodule

// ============================================================================
// Read monitor, bound to the 256x64 SRAM macro
// ============================================================================
// Each read is stamped with the clk_core edge count, which the bench
// advances at falling edges, so the stamp of a read is its own edge.
module table_read_monitor (
  input wire       clk,
  input wire       ce_in,
  input wire       we_in,
  input wire [7:0] addr_in
);
  int table_index;

  initial
    table_index = table_pins::key_index($sformatf("%m"), '{"u_tbl0.", "u_tbl1."});

  always @(posedge clk)
    if (table_index >= 0 && ce_in === 1'b1 && we_in === 1'b0) begin
      table_pins::read_table.push_back(table_index);
      table_pins::read_address.push_back(int'(addr_in));
      table_pins::read_edge.push_back(table_pins::core_edges);
    end
endmodule

// ============================================================================
// Bench
// ============================================================================
module okenite_dpd_swap_tb;

  okenite_dpd_tb bench ();

  bind fakeram_256x64 table_write_monitor u_table_write_monitor (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in)
  );

  bind fakeram_256x64 table_read_monitor u_table_read_monitor (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in)
  );

  localparam int TABLES         = 2;
  localparam int TABLE_WORDS    = 256;
  localparam int NO_TABLE       = -1;
  localparam int RESET_SETTLE   = 32;
  localparam int PRINT_LIMIT    = 20;
  localparam int FIRST_CHECK_NS = 200;
  localparam int SYMBOL_EDGES   = 16;
  localparam int LOST_READS     = 3;
  localparam int WINDOW_GRACE   = 64;
  localparam int NO_LIMIT       = 32'h7FFF_FFFF;
  localparam int READ_CHANNEL   = 0;
  localparam int WRITE_CHANNEL  = 1;

  // The table whose window a write address reaches, or NO_TABLE
  function automatic int window_table(input logic [15:0] address);
    if (address >= 16'h1000 && address < 16'h1800)
      return 0;
    if (address >= 16'h1800 && address < 16'h2000)
      return 1;
    return NO_TABLE;
  endfunction

  // ==========================================================================
  // Window writes
  // ==========================================================================
  // A window write is in flight from its address and data handshakes to its
  // response handshake, and its macro write falls inside that interval. A
  // table write in any other cycle is the refresh's.
  int          window_write;
  logic [15:0] write_address;
  bit          write_address_taken;
  bit          write_data_taken;

  // Word that each channel's window access reads at its macro, kept to the
  // clk_core edge count in window_until. A write reads its word before it
  // merges the bytes.
  int          window_of [2];
  int          window_word [2];
  int          window_until [2];

  initial begin
    window_write = NO_TABLE;
    write_address_taken = 1'b0;
    write_data_taken = 1'b0;
    window_of = '{NO_TABLE, NO_TABLE};
    window_word = '{0, 0};
    window_until = '{0, 0};
  end

  task automatic window_opens(input int channel, input logic [15:0] address);
    window_of[channel] = window_table({address[15:2], 2'b00});
    window_word[channel] = int'(address[10:3]);
    window_until[channel] = NO_LIMIT;
  endtask

  // The access in flight at an AXI reset completes with its response
  // dropped, so its word stays excluded for a while after the reset.
  always @(posedge bench.clk_axi) begin : axi_snoop
    if (bench.rst_axi_n !== 1'b1) begin
      write_address_taken = 1'b0;
      write_data_taken = 1'b0;
      window_write = NO_TABLE;
      foreach (window_until[channel])
        if (window_until[channel] > table_pins::core_edges + WINDOW_GRACE)
          window_until[channel] = table_pins::core_edges + WINDOW_GRACE;
    end
    else begin
      if (bench.s_axi_awvalid === 1'b1 && bench.s_axi_awready === 1'b1) begin
        write_address = bench.s_axi_awaddr;
        write_address_taken = 1'b1;
      end
      if (bench.s_axi_wvalid === 1'b1 && bench.s_axi_wready === 1'b1)
        write_data_taken = 1'b1;
      if (write_address_taken && write_data_taken) begin
        window_write = window_table({write_address[15:2], 2'b00});
        window_opens(WRITE_CHANNEL, write_address);
        write_address_taken = 1'b0;
        write_data_taken = 1'b0;
      end
      if (bench.s_axi_bvalid === 1'b1 && bench.s_axi_bready === 1'b1) begin
        window_write = NO_TABLE;
        window_until[WRITE_CHANNEL] = table_pins::core_edges;
      end

      if (bench.s_axi_arvalid === 1'b1 && bench.s_axi_arready === 1'b1)
        window_opens(READ_CHANNEL, bench.s_axi_araddr);
      if (bench.s_axi_rvalid === 1'b1 && bench.s_axi_rready === 1'b1)
        window_until[READ_CHANNEL] = table_pins::core_edges;
    end
  end

  function automatic bit window_read(input int table_index, input int address, input int edge_count);
    foreach (window_of[channel])
      if (window_of[channel] == table_index && window_word[channel] == address
          && edge_count <= window_until[channel])
        return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Refresh writes
  // ==========================================================================
  // A refresh writes each of the 256 words of the spare table once, gain
  // group by gain group (24 groups, 8 for each ring), and in each group the
  // words of the ring's symbols in order, at word address {symbol, group
  // bits 2:0}. It writes the table that is not live, so its next word lands
  // in the other macro exactly when LIVE_TABLE has changed since its first
  // write. A write at any other address is a window write that the AXI snoop
  // did not place (one cut by rst_axi_n, for example), and is left out.
  int refresh_order [$];
  int core_high;
  int refresh_table;
  int refresh_writes;
  int refreshes_judged;
  int failures;

  initial begin
    for (int group = 0; group < 24; group++) begin
      int first_symbol;
      int last_symbol;

      first_symbol = (group < 8) ? 0 : (group < 16) ? 4 : 16;
      last_symbol = (group < 8) ? 3 : (group < 16) ? 15 : 31;
      for (int symbol = first_symbol; symbol <= last_symbol; symbol++)
        refresh_order.push_back(symbol * 8 + group % 8);
    end
    if (refresh_order.size() != TABLE_WORDS)
      $fatal(1, "swap bench: refresh order holds %0d words", refresh_order.size());
    core_high = 0;
    refresh_table = NO_TABLE;
    refresh_writes = 0;
    refreshes_judged = 0;
    failures = 0;
  end

  // Failures count in the testbench's own verdict.
  task automatic swap_fail(input string message);
    failures = failures + 1;
    if (failures <= PRINT_LIMIT)
      bench.fail(message);
  endtask

  always @(negedge bench.clk_core) begin : refresh_check
    int table_index;
    int address;

    core_high = (bench.rst_core_n === 1'b1) ? core_high + 1 : 0;
    while (table_pins::write_table.size() > 0) begin
      table_index = table_pins::write_table.pop_front();
      address = table_pins::write_address.pop_front();
      if (core_high < RESET_SETTLE) begin
        refresh_table = NO_TABLE;
        continue;
      end
      if (table_index == window_write)
        continue;

      // The first word starts a refresh, also over one that a core reset or
      // a stray window write left unfinished.
      if (address == refresh_order[0]) begin
        refresh_table = table_index;
        refresh_writes = 1;
        continue;
      end
      if (refresh_table == NO_TABLE || address != refresh_order[refresh_writes])
        continue;

      if (table_index != refresh_table)
        swap_fail($sformatf("LIVE_TABLE changed in stage 7: refresh write %0d (address %0d) went to TABLE%0d, the first to TABLE%0d",
                            refresh_writes, address, table_index, refresh_table));
      refresh_writes = refresh_writes + 1;
      if (refresh_writes == TABLE_WORDS) begin
        refreshes_judged = refreshes_judged + 1;
        $display("swap bench %t: refresh %0d written to TABLE%0d", $realtime, refreshes_judged, refresh_table);
        refresh_table = NO_TABLE;
      end
    end

    if (core_high == 0)
      refresh_table = NO_TABLE;
  end

  // ==========================================================================
  // Burst reads
  // ==========================================================================
  // Every burst must read one table from its first symbol to its last, so a
  // swap falls between the last read of one burst and the first of the next.
  // A burst's first symbol has the previous ring code 3, which is bits 2:1
  // of its word address, and every later symbol is read SYMBOL_EDGES
  // clk_core edges after the one before. A window read of the same word in
  // the same cycle hides a burst read, so a burst may resume up to
  // LOST_READS symbols on. Reads that fit neither rule are window reads
  // that the AXI snoop did not place, and are counted only.
  int burst_table;
  int burst_edge;
  int burst_reads;
  bit burst_failed;
  int previous_table;
  int bursts_judged;
  int table_changes;
  int reads_unplaced;

  initial begin
    burst_table = NO_TABLE;
    previous_table = NO_TABLE;
    bursts_judged = 0;
    table_changes = 0;
    reads_unplaced = 0;
  end

  always @(negedge bench.clk_core)
    table_pins::core_edges++;

  always @(negedge bench.clk_core) begin : burst_check
    int          table_index;
    int          address;
    int          edge_count;
    int          spacing;
    logic [7:0]  word;

    while (table_pins::read_table.size() > 0) begin
      table_index = table_pins::read_table.pop_front();
      address = table_pins::read_address.pop_front();
      edge_count = table_pins::read_edge.pop_front();
      word = address[7:0];
      if (bench.rst_core_n !== 1'b1 || window_read(table_index, address, edge_count))
        continue;

      if (word[2:1] == 2'b11) begin
        if (previous_table != NO_TABLE && table_index != previous_table)
          table_changes = table_changes + 1;
        bursts_judged = bursts_judged + 1;
        burst_table = table_index;
        previous_table = table_index;
        burst_edge = edge_count;
        burst_reads = 1;
        burst_failed = 1'b0;
        continue;
      end
      spacing = edge_count - burst_edge;
      if (burst_table == NO_TABLE || spacing <= 0 || spacing % SYMBOL_EDGES != 0
          || spacing > SYMBOL_EDGES * (LOST_READS + 1)) begin
        reads_unplaced = reads_unplaced + 1;
        continue;
      end

      if (table_index != burst_table && !burst_failed) begin
        swap_fail($sformatf("burst %0d: read %0d went to TABLE%0d (word %0d) and its first to TABLE%0d, so the tables swapped inside the burst",
                            bursts_judged, burst_reads, table_index, address, burst_table));
        burst_failed = 1'b1;
      end
      burst_edge = edge_count;
      burst_reads = burst_reads + 1;
    end

    // A core reset restarts the tables on TABLE0 and flushes the burst.
    if (bench.rst_core_n !== 1'b1) begin
      burst_table = NO_TABLE;
      previous_table = NO_TABLE;
    end

    if (bench.burst_index > 0 && bursts_judged == 0 && !burst_failed) begin
      swap_fail("bursts reached the converter port, but no burst read was seen at the table macros");
      burst_failed = 1'b1;
    end
  end

  final
    $display("swap bench: %0d bursts judged, %0d table changes between bursts, %0d reads unplaced",
             bursts_judged, table_changes, reads_unplaced);

  // Both tables must be bound, or the run would check nothing.
  initial begin
    #(FIRST_CHECK_NS);
    if (table_pins::tables_bound != TABLES)
      swap_fail($sformatf("%0d table macros bound, expected %0d", table_pins::tables_bound, TABLES));
  end


endmodule
