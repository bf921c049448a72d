`timescale 1ns/1ps
// ============================================================================
// okenite_dpd_swap_tb.sv : live table held through every refresh
// ============================================================================

// Writes seen at the two table macros, and the number bound
package table_pins;
  int tables_bound;
  int write_table [$];
  int write_address [$];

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

  localparam int TABLES         = 2;
  localparam int TABLE_WORDS    = 256;
  localparam int NO_TABLE       = -1;
  localparam int RESET_SETTLE   = 32;
  localparam int PRINT_LIMIT    = 20;
  localparam int FIRST_CHECK_NS = 200;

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

  initial begin
    window_write = NO_TABLE;
    write_address_taken = 1'b0;
    write_data_taken = 1'b0;
  end

  always @(posedge bench.clk_axi) begin : axi_snoop
    if (bench.rst_axi_n !== 1'b1) begin
      write_address_taken = 1'b0;
      write_data_taken = 1'b0;
      window_write = NO_TABLE;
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
        write_address_taken = 1'b0;
        write_data_taken = 1'b0;
      end
      if (bench.s_axi_bvalid === 1'b1 && bench.s_axi_bready === 1'b1)
        window_write = NO_TABLE;
    end
  end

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

  // Both tables must be bound, or the run would check nothing.
  initial begin
    #(FIRST_CHECK_NS);
    if (table_pins::tables_bound != TABLES)
      swap_fail($sformatf("%0d table macros bound, expected %0d", table_pins::tables_bound, TABLES));
  end


endmodule
