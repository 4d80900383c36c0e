`ifndef CPR_MEM_FAULT_SVH
`define CPR_MEM_FAULT_SVH

package cpr_mem_fault;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MACROS = 10;          // bank0 to bank7, then table0 and table1
  localparam int WORD_BITS = 128;

  // PLACED FAULTS
  // Every entry starts cleared, so that a start state drawn for the bench's variables places nothing.
  bit          placed [MACROS] = '{default: 1'b0};
  int unsigned fault_address [MACROS] = '{default: 0};
  int unsigned fault_bit [MACROS] = '{default: 0};
  bit          fault_value [MACROS] = '{default: 1'b0};

  // MODELS PRESENT
  bit          attached [MACROS] = '{default: 1'b0};
  int unsigned macro_width [MACROS] = '{default: 0};
  int unsigned macro_depth [MACROS] = '{default: 0};
  bit          plusargs_read = 1'b0;

  // NAMES
  function automatic string macro_name(input int index);
    if (index < 8) return $sformatf("bank%0d", index);
    return $sformatf("table%0d", index - 8);
  endfunction

  function automatic bit all_digits(input string text);
    if (text.len() == 0) return 0;
    for (int i = 0; i < text.len(); i++) if (text[i] < "0" || text[i] > "9") return 0;
    return 1;
  endfunction

  function automatic int macro_index(input string name);
    string number;
    if (name.len() > 4 && name.substr(0, 3) == "bank") begin
      number = name.substr(4, name.len() - 1);
      if (all_digits(number) && number.atoi() < 8) return number.atoi();
    end else if (name.len() > 5 && name.substr(0, 4) == "table") begin
      number = name.substr(5, name.len() - 1);
      if (all_digits(number) && number.atoi() < 2) return 8 + number.atoi();
    end
    return -1;
  endfunction

  // The instance path holds g_bank[N] or g_table[N], escaped or not, at RTL and in a flat netlist.
  function automatic int index_of_path(input string path);
    string keys [2] = '{"g_bank[", "g_table["};
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i + keys[k].len() < path.len(); i++) begin
        int stop;
        string number;
        if (path.substr(i, i + keys[k].len() - 1) != keys[k]) continue;
        stop = i + keys[k].len();
        while (stop < path.len() && path[stop] != "]") stop++;
        if (stop == path.len()) break;
        number = path.substr(i + keys[k].len(), stop - 1);
        if (!all_digits(number)) break;
        return k == 0 ? macro_index({"bank", number}) : macro_index({"table", number});
      end
    end
    return -1;
  endfunction

  // PLACE AND CLEAR
  function automatic bit place(input string macro, input int unsigned address, input int unsigned bit_index,
                               input bit value);
    int index;
    index = macro_index(macro);
    if (index < 0) begin
      $error("memory fault: no macro named %s", macro);
      return 0;
    end
    if (attached[index] && (address >= macro_depth[index] || bit_index >= macro_width[index])) begin
      $error("memory fault: %s has %0d words of %0d bits, no cell at address %0d bit %0d", macro,
             macro_depth[index], macro_width[index], address, bit_index);
      return 0;
    end
    placed[index] = 1'b1;
    fault_address[index] = address;
    fault_bit[index] = bit_index;
    fault_value[index] = value;
    return 1;
  endfunction

  function automatic void clear(input string macro);
    int index;
    index = macro_index(macro);
    if (index < 0) $error("memory fault: no macro named %s", macro);
    else placed[index] = 1'b0;
  endfunction

  function automatic void clear_all();
    for (int i = 0; i < MACROS; i++) placed[i] = 1'b0;
  endfunction

  function automatic bit is_attached(input string macro);
    int index;
    index = macro_index(macro);
    return index >= 0 && attached[index];
  endfunction

  // PLUSARGS
  // +mem_fault=MACRO:ADDRESS:BIT:VALUE, several separated by commas
  function automatic void read_fault(input string item);
    string fields [$];
    int from;
    from = 0;
    for (int i = 0; i <= item.len(); i++) begin
      if (i < item.len() && item[i] != ":") continue;
      fields.push_back(from < i ? item.substr(from, i - 1) : "");
      from = i + 1;
    end
    if (fields.size() != 4 || !all_digits(fields[1]) || !all_digits(fields[2]) ||
        (fields[3] != "0" && fields[3] != "1")) begin
      $error("memory fault: cannot read '%s', expected MACRO:ADDRESS:BIT:VALUE", item);
      return;
    end
    if (place(fields[0], fields[1].atoi(), fields[2].atoi(), fields[3] == "1"))
      $display("memory fault: %s address %s bit %s stuck at %s for the whole run", fields[0], fields[1], fields[2],
               fields[3]);
  endfunction

  function automatic void read_plusargs();
    string text;
    int from;
    plusargs_read = 1'b1;
    if (!$value$plusargs("mem_fault=%s", text)) return;
    from = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text[i] != ",") continue;
      read_fault(from < i ? text.substr(from, i - 1) : "");
      from = i + 1;
    end
  endfunction

  // MODEL SIDE
  function automatic int attach(input string path, input int unsigned width, input int unsigned depth);
    int index;
    index = index_of_path(path);
    if (!plusargs_read) read_plusargs();
    if (index < 0) return index;
    attached[index] = 1'b1;
    macro_width[index] = width;
    macro_depth[index] = depth;
    if (placed[index] && (fault_address[index] >= depth || fault_bit[index] >= width))
      $error("memory fault: %s has %0d words of %0d bits, no cell at address %0d bit %0d", macro_name(index), depth,
             width, fault_address[index], fault_bit[index]);
    return index;
  endfunction

  // A fault on a macro that no model answers for would never show.
  function automatic void check_placed();
    for (int i = 0; i < MACROS; i++)
      if (placed[i] && !attached[i]) $error("memory fault: %s has no model in this design", macro_name(i));
  endfunction

  function automatic logic [WORD_BITS-1:0] stuck_word(input int index, input int unsigned address,
                                                     input logic [WORD_BITS-1:0] word);
    if (index < 0 || !placed[index] || address != fault_address[index]) return word;
    word[fault_bit[index]] = fault_value[index];
    return word;
  endfunction

endpackage

`endif
