set netlist $::env(NETLIST)
set out_dir $::env(OUT_DIR)
set top $::env(TOP)

if { ![file readable $netlist] } {
  puts "scan shift: netlist $netlist is missing, failed"
  exit 1
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_verilog $netlist
link_design $top
set block [ord::get_db_block]

# CELL KINDS
# Cells that pass a scan bit on unchanged, or inverted, between two links
proc pass_kind { master } {
  set name [$master getName]
  if { [regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} $name] } {
    return inverting
  }
  if { [regexp {__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} $name] } {
    return buffer
  }
  return ""
}

proc is_flop { inst } {
  return [expr {[$inst findITerm CLK] != "NULL" && [$inst findITerm GCLK] == "NULL" &&
                ([$inst findITerm Q] != "NULL" || [$inst findITerm Q_N] != "NULL")}]
}

proc asynchronous { inst } {
  foreach pin {RESET_B SET_B} {
    if { [$inst findITerm $pin] != "NULL" } {
      return 1
    }
  }
  return 0
}

# Tells whether a net carries scan_en itself, not inverted, through buffers
# and inverters.
proc from_scan_enable { net } {
  set inversion 0
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq "scan_en" } {
        return [expr {!$inversion}]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return 0
    }
    set kind [pass_kind [[$driver getInst] getMaster]]
    if { $kind eq "" } {
      return 0
    }
    set inversion [expr {$inversion ^ ($kind eq "inverting")}]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Tells whether a load pin is the data input of the AND gate with scan_en
# that ends a chain, which passes the bit on in shift mode.
proc enable_gate_data { iterm } {
  set inst [$iterm getInst]
  if { ![regexp {__and2_\d+$} [[$inst getMaster] getName]] } {
    return 0
  }
  foreach other [$inst getITerms] {
    if { $other ne $iterm && [$other isInputSignal] && [from_scan_enable [$other getNet]] } {
      return 1
    }
  }
  return 0
}

# Scan data pins and scan outputs that a net reaches through buffers,
# inverters and the closing AND gate. Each element is {kind name inversion}.
proc scan_loads { net } {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net inversion
    set queue [lrange $queue 1 end]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [string match "scan_out\\\[*" [$bterm getName]] } {
        lappend found [list port [$bterm getName] $inversion]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SCD" } {
        lappend found [list flop [$inst getName] $inversion]
        continue
      }
      set kind [pass_kind [$inst getMaster]]
      if { $kind eq "" && [enable_gate_data $iterm] } {
        set kind buffer
      }
      if { $kind eq "" } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend queue [list [$output getNet] [expr {$inversion ^ ($kind eq "inverting")}]]
        }
      }
    }
  }
  return $found
}

# Tells whether no output of an instance drives anything
proc outputs_open { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" } {
      if { [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 } {
        return 0
      }
    }
  }
  return 1
}

# FLOPS
# Spare flops stay out of the chains until an ECO takes one into use.
set scan_flops [dict create]
set exempt {}
set plain {}
set spares 0
foreach inst [$block getInsts] {
  if { ![is_flop $inst] } {
    continue
  }
  if { [string match spare_* [$inst getName]] && [outputs_open $inst] } {
    incr spares
    continue
  }
  if { [$inst findITerm SCD] != "NULL" } {
    dict set scan_flops [$inst getName] ""
  } elseif { [asynchronous $inst] } {
    lappend exempt [$inst getName]
  } else {
    lappend plain [$inst getName]
  }
}

# CHAINS
set faults {}
set chains 0
while { [$block findBTerm "scan_in\[$chains\]"] != "NULL" } {
  incr chains
}
if { $chains == 0 } {
  lappend faults "the netlist has no scan_in port"
}
set lengths {}
set inversions {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inversion 0
  set last "scan_in\[$chain\]"
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      if { [llength $loads] == 0 } {
        lappend faults "chain $chain stops at $last, which reaches no scan flop and no scan_out"
      } else {
        lappend faults "chain $chain forks at $last into [join [lmap load $loads {lindex $load 1}] {, }]"
      }
      set length -1
      break
    }
    lassign [lindex $loads 0] kind name step
    set inversion [expr {$inversion ^ $step}]
    if { $kind eq "port" } {
      if { $name ne "scan_out\[$chain\]" } {
        lappend faults "chain $chain from scan_in\[$chain\] ends at $name"
        set length -1
      } elseif { $length == 0 } {
        lappend faults "chain $chain has no flops"
      }
      break
    }
    if { ![dict exists $scan_flops $name] } {
      lappend faults "chain $chain reaches the scan input of $name, which is no flop"
      set length -1
      break
    }
    if { [dict get $scan_flops $name] ne "" } {
      lappend faults "chain $chain reaches $name, which is already on chain [dict get $scan_flops $name]"
      set length -1
      break
    }
    dict set scan_flops $name $chain
    incr length
    set last $name
    set net [[[$block findInst $name] findITerm Q] getNet]
  }
  lappend lengths $length
  lappend inversions $inversion
  if { $length > 0 } {
    puts [format "chain %d: %d flops, ends at %s%s" $chain $length [string map {\\ {}} $last] \
      [expr {$inversion ? ", inverting" : ""}]]
  }
}

# FLOPS ON NO CHAIN
set unchained {}
dict for {name chain} $scan_flops {
  if { $chain eq "" } {
    lappend unchained $name
  }
}
foreach name [concat [lsort $unchained] [lsort $plain]] {
  lappend faults "flop $name is on no scan chain"
}
foreach name [lsort $exempt] {
  puts "left out: [string map {\\ {}} $name], which has an asynchronous reset or set"
}
if { $spares > 0 } {
  puts "left out: $spares spare flops, whose outputs are open"
}

# TESTBENCH
# The bench shifts a PRBS9 sequence, seeded by chain, into every scan_in at
# once and compares each scan_out with it over a window after exactly the
# chain's length. Outputs before that still hold the unknown start state.
set bench_text {`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = @CHAINS@;
  localparam int LENGTH [CHAINS] = '{@LENGTHS@};
  localparam bit INVERTED [CHAINS] = '{@INVERSIONS@};
  localparam int FAULTS = @FAULTS@;
  localparam int WINDOW = 128;
  localparam time PERIOD = 50ns;

@PORTS@
  @TOP@ dut (.*);
@MACROS@
  // SHIFT MODE
  initial begin
    scan_en = 1'b1;
    test_mode = 1'b1;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
  end

  initial forever begin
    #(PERIOD / 2) clk = ~clk;
  end

  initial forever begin
    #(PERIOD / 2) s_axi_aclk = ~s_axi_aclk;
  end

  // PATTERN AND CHECK
  bit pattern [CHAINS][];
  int wrong [CHAINS];
  int longest;
  int failed_chains;

  initial begin
    longest = 0;
    foreach (LENGTH[chain]) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    end

    foreach (pattern[chain]) begin
      logic [8:0] state;
      state = 9'h1ff ^ 9'(37 * chain);
      pattern[chain] = new[longest + WINDOW];
      for (int shift = 0; shift < longest + WINDOW; shift++) begin
        pattern[chain][shift] = state[8] ^ state[4];
        state = {state[7:0], pattern[chain][shift]};
      end
    end

    // Each pass samples the outputs after a given number of edges, then
    // drives the next bit well clear of both edges.
    #(PERIOD / 10);
    for (int shift = 0; shift < longest + WINDOW; shift++) begin
      foreach (LENGTH[chain]) begin
        if (LENGTH[chain] > 0 && shift >= LENGTH[chain] && shift < LENGTH[chain] + WINDOW) begin
          logic expected;
          expected = pattern[chain][shift - LENGTH[chain]] ^ INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= 3) begin
              $display("scan_out[%0d] after %0d shifts: %b, expected %b", chain, shift, scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern[chain][shift];
      end
      #PERIOD;
    end

    failed_chains = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > 0) begin
        $display("chain %0d: %0d flops, %0d of %0d bits wrong at scan_out[%0d]", chain, LENGTH[chain], wrong[chain], WINDOW, chain);
      end
      if (LENGTH[chain] <= 0 || wrong[chain] > 0) begin
        failed_chains++;
      end
    end
    if (FAULTS > 0 || failed_chains > 0) begin
      $display("scan shift: %0d of %0d chains wrong, %0d fault%s in the netlist, failed", failed_chains, CHAINS, FAULTS,
               FAULTS == 1 ? "" : "s");
      $error("scan shift failed");
    end else begin
      $display("scan shift: %0d chains, @FLOPS@ flops, passed", CHAINS);
    end
    $finish;
  end
endmodule
}

# Ports are declared from the netlist, so that the bench connects by name
set widths [dict create]
set directions [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set index -1
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  dict set directions $name [$bterm getIoType]
  if { ![dict exists $widths $name] || [dict get $widths $name] < $index + 1 } {
    dict set widths $name [expr {$index + 1}]
  }
}
set ports {}
dict for {name width} $widths {
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  if { [dict get $directions $name] eq "INPUT" } {
    lappend ports "  logic $range$name = '0;"
  } else {
    lappend ports "  wire $range$name;"
  }
}

# The macro model reports every access, which the shift would flood
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend macros "  defparam dut.\\[string map {\\ {}} [$inst getName]] .VERBOSE = 0;"
  }
}

set flops 0
foreach length $lengths {
  incr flops [expr {max($length, 0)}]
}
file mkdir $out_dir
set bench [open [file join $out_dir scan_shift_tb.sv] w]
puts $bench [string map [list \
  @CHAINS@ $chains \
  @LENGTHS@ [join $lengths {, }] \
  @INVERSIONS@ [join $inversions {, }] \
  @FAULTS@ [llength $faults] \
  @PORTS@ [join $ports \n] \
  @TOP@ $top \
  @MACROS@ [join $macros \n] \
  @FLOPS@ [regsub -all {\d(?=(\d{3})+$)} $flops {&,}]] $bench_text]
close $bench

# The database escapes brackets in names
foreach fault $faults {
  puts "FAIL [string map {\\ {}} $fault]"
}
if { [llength $faults] > 0 } {
  exit 1
}
