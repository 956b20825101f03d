// ============================================================================
// jdir_tb_pkg.sv : testbench access to the macro models
// ============================================================================

// The macro models include this file themselves, so that every build that
// takes a model also has the package, with or without the testbench.
`ifndef JDIR_TB_PKG_SV
`define JDIR_TB_PKG_SV

package jdir_tb_pkg;

  // ==========================================================================
  // Macro register
  // ==========================================================================

  // Each model enters itself at time 0 under its own %m name and its module
  // name, and keeps the index it gets.
  localparam int MACRO_WORDS = 256;

  string macro_name [$];
  string macro_type [$];

  // Requests and records, one element a macro
  bit           record_words  = 1'b0;
  bit           record_clocks = 1'b0;
  int           upsets        = 0;
  int           upsets_taken  = 0;
  bit [127:0]   stored_word    [];
  bit           upset_pending  [];
  int           upset_address  [];
  int           upset_position [];
  logic         clock_level    [];
  realtime      clock_rise     [];
  int           clock_edges    [];

  function automatic int enter_macro(string name, string type_name);
    int index;
    index = macro_name.size();
    macro_name.push_back(name);
    macro_type.push_back(type_name);
    stored_word    = new[MACRO_WORDS * (index + 1)](stored_word);
    upset_pending  = new[index + 1](upset_pending);
    upset_address  = new[index + 1](upset_address);
    upset_position = new[index + 1](upset_position);
    clock_level    = new[index + 1](clock_level);
    clock_rise     = new[index + 1](clock_rise);
    clock_edges    = new[index + 1](clock_edges);
    for (int a = 0; a < MACRO_WORDS; a++)
      stored_word[MACRO_WORDS * index + a] = '0;
    upset_pending[index]  = 1'b0;
    upset_address[index]  = 0;
    upset_position[index] = 0;
    clock_level[index]    = 1'bx;
    clock_rise[index]     = 0.0;
    clock_edges[index]    = 0;
    return index;
  endfunction

  function automatic bit known_macro(int index);
    return index >= 0 && index < macro_name.size();
  endfunction

  // ==========================================================================
  // Model side
  // ==========================================================================

  function automatic void note_write(int index, int address, bit [127:0] data);
    if (known_macro(index) && address >= 0 && address < MACRO_WORDS)
      stored_word[MACRO_WORDS * index + address] = data;
  endfunction

  function automatic void note_clock(int index, logic level, realtime now);
    if (!known_macro(index))
      return;
    clock_level[index] = level;
    if (level === 1'b1) begin
      clock_rise[index] = now;
      clock_edges[index]++;
    end
  endfunction

  // A single upset that the bench asked of this macro, taken once
  function automatic bit take_upset(int index, output int address, output int position);
    address  = 0;
    position = 0;
    if (!known_macro(index) || !upset_pending[index])
      return 1'b0;
    address               = upset_address[index];
    position              = upset_position[index];
    upset_pending[index]  = 1'b0;
    upsets--;
    upsets_taken++;
    stored_word[MACRO_WORDS * index + address][position] ^= 1'b1;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Bench side
  // ==========================================================================

  function automatic void ask_upset(int index, int address, int position);
    if (!known_macro(index) || upset_pending[index])
      return;
    upset_pending[index]  = 1'b1;
    upset_address[index]  = address;
    upset_position[index] = position;
    upsets++;
  endfunction

  function automatic bit [127:0] macro_word(int index, int address);
    if (!known_macro(index) || address < 0 || address >= MACRO_WORDS)
      return '0;
    return stored_word[MACRO_WORDS * index + address];
  endfunction

  // The number after the first occurrence of key in a hierarchical name, or
  // -1 where there is none. Up to two characters may stand between them, so
  // that netlist names such as "g_store_1_" read as well as "g_store[1]".
  function automatic int name_index(string name, string key);
    int value;
    int start;
    for (int i = 0; i + key.len() <= name.len(); i++) begin
      if (name.substr(i, i + key.len() - 1) != key)
        continue;
      start = i + key.len();
      while (start < name.len() && start < i + key.len() + 2
             && !(name.getc(start) >= "0" && name.getc(start) <= "9"))
        start++;
      value = -1;
      for (int j = start; j < name.len() && name.getc(j) >= "0" && name.getc(j) <= "9"; j++)
        value = (value < 0 ? 0 : 10 * value) + (name.getc(j) - "0");
      if (value >= 0)
        return value;
    end
    return -1;
  endfunction

  // ==========================================================================
  // SEC-DED (64,57) code
  // ==========================================================================

  // Data bit i sits at the i-th Hamming position that is not a power of two.
  // Check bit j covers the data bits whose position has bit j set.
  localparam bit [56:0] CHECK_MASK [6] = '{
    57'h155555556aaad5b, 57'h19999999b33366d, 57'h1e1e1e1e3c3c78e,
    57'h1fe01fe03fc07f0, 57'h1fffe0003fff800, 57'h1fffffffc000000
  };

  function automatic bit [63:0] ecc_encode(bit [56:0] data);
    bit [5:0] check;
    for (int j = 0; j < 6; j++)
      check[j] = ^(data & CHECK_MASK[j]);
    return {^{check, data}, check, data};
  endfunction

  function automatic void ecc_decode(input bit [63:0] word, output bit [56:0] data,
                                     output bit single, output bit double);
    bit [5:0] syndrome;
    int       below;
    for (int j = 0; j < 6; j++)
      syndrome[j] = word[57 + j] ^ (^(word[56:0] & CHECK_MASK[j]));
    data   = word[56:0];
    single = ^word;
    double = !single && syndrome != 0;
    if (single && (syndrome & (syndrome - 6'd1)) != 0) begin
      below = syndrome >= 32 ? 5 : syndrome >= 16 ? 4 : syndrome >= 8 ? 3 : syndrome >= 4 ? 2 : 1;
      data[int'(syndrome) - 2 - below] ^= 1'b1;
    end
  endfunction

endpackage

`endif
