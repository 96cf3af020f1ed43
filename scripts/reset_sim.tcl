package require json

set options [dict create -kind rtl -design design.json -root . -netlist "" -top sas_ecm -parameters "" -out ""]
foreach {name value} $argv {
  if { ![dict exists $options $name] } {
    puts stderr "reset sim: unknown option $name"
    exit 1
  }
  dict set options $name $value
}
set out_dir [dict get $options -out]
set top [dict get $options -top]
set label [dict get $options -kind]
if { $label ni {rtl netlist} } {
  puts stderr "reset sim: -kind is rtl or netlist"
  exit 1
}

# SOURCES
if { $label eq "netlist" } {
  if { [dict get $options -netlist] eq "" } {
    puts "reset sim netlist: no layout netlist given, failed"
    exit 1
  }
  set sources [list [file normalize [dict get $options -netlist]]]
} else {
  set handle [open [dict get $options -design]]
  set design [json::json2dict [read $handle]]
  close $handle
  set sources {}
  foreach file [dict get $design files] {
    lappend sources [file normalize [file join [dict get $options -root] $file]]
  }
}

# PORTS OF THE TOP
set ports {}
foreach source $sources {
  if { ![file readable $source] } {
    puts "reset sim $label: $source is missing, failed"
    exit 1
  }
  set handle [open $source]
  set text [read $handle]
  close $handle
  if { ![regexp -indices "\\mmodule\\s+\\\\?$top\\M" $text found] } {
    continue
  }
  regsub -all {//[^\n]*|/\*.*?\*/} [string range $text [lindex $found 0] end] {} text
  set text [string range $text 0 [string first endmodule $text]]
  foreach {- direction high low name} [regexp -all -inline \
      {\m(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)} $text] {
    lappend ports [list $name $direction [expr {$high eq "" ? 0 : $high - $low + 1}]]
  }
  break
}
if { [llength $ports] == 0 } {
  puts "reset sim $label: no ports of $top found, failed"
  exit 1
}

# CONTROL OUTPUTS
# Each is checked in every cycle after reset, pt_out_valid from the third
# cycle on, because it has no reset and follows pt_in_valid two cycles later.
set controls {
  phy_ready phy_rx_credit phy_tx_valid phy_open_status_valid phy_conn_valid phy_break
  pt_out_valid s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid scan_out
}
set port_names [lmap port $ports {lindex $port 0}]
foreach control $controls {
  if { $control ni $port_names } {
    puts "reset sim $label: $control is not a port of $top, failed"
    exit 1
  }
}

set declarations {}
foreach port $ports {
  lassign $port name direction width
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  if { $direction eq "input" } {
    lappend declarations "  logic $range$name = '0;"
  } else {
    lappend declarations "  wire $range$name;"
  }
}

set checks {}
foreach control $controls index [lsearch -all $controls *] {
  set from [expr {$control eq "pt_out_valid" ? 2 : "RELEASE + 1"}]
  lappend checks [string map [list @NAME@ $control @INDEX@ $index @FROM@ $from] {
    if (cycle >= @FROM@ && $isunknown(@NAME@)) begin
      unknown[@INDEX@]++;
      if (unknown[@INDEX@] == 1) begin
        $display("@NAME@ is %h in cycle %0d", @NAME@, cycle + 1);
      end
    end}]
}

# Parameters come as NAME=VALUE, separated by commas
set instance $top
if { [dict get $options -parameters] ne "" } {
  set values {}
  foreach parameter [split [dict get $options -parameters] ,] {
    lassign [split $parameter =] name value
    lappend values ".$name\($value\)"
  }
  set instance "$top #([join $values {, }])"
}

# TESTBENCH
# Both resets are held low for the first RELEASE cycles of clk from an
# unknown start, and released together. Outputs are sampled at the falling
# edge of clk, so a sample taken after edge N is the value in cycle N + 1.
set bench_text {`timescale 1ns/1ps
module reset_sim_tb;
  localparam int RELEASE = 8;
  localparam int CHECKED = 32;
  localparam int CONTROLS = @COUNT@;
  localparam string NAMES [CONTROLS] = '{@NAMES@};
  localparam time PERIOD = 12.5ns;

@PORTS@
  @INSTANCE@ dut (.*);

  // CLOCKS
  // s_axi_aclk rises with every other rising edge of clk
  initial forever begin
    #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    #(PERIOD / 2) s_axi_aclk = 1'b1;
    forever begin
      #PERIOD s_axi_aclk = ~s_axi_aclk;
    end
  end

  // RESET
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    wait (cycle == RELEASE);
    @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
  end

  // CHECKS
  int unknown [CONTROLS];
  int failed;

  always @(negedge clk) begin
@CHECKS@
    if (cycle == RELEASE + CHECKED) begin
      failed = 0;
      foreach (unknown[index]) begin
        if (unknown[index] > 0) begin
          failed++;
          $display("%s unknown in %0d cycles", NAMES[index], unknown[index]);
        end
      end
      if (failed > 0) begin
        $display("reset sim @LABEL@: %0d of %0d control outputs unknown after reset, failed", failed, CONTROLS);
        $error("reset sim failed");
      end else begin
        $display("reset sim @LABEL@: %0d control outputs known in the %0d cycles after reset, passed", CONTROLS, CHECKED);
      end
      $finish;
    end
  end
endmodule
}

file mkdir $out_dir
set bench [file join [file normalize $out_dir] reset_sim_tb.sv]
set handle [open $bench w]
puts $handle [string map [list \
  @COUNT@ [llength $controls] \
  @NAMES@ [join [lmap control $controls {string cat \" $control \"}] {, }] \
  @PORTS@ [join $declarations \n] \
  @INSTANCE@ $instance \
  @CHECKS@ [join $checks ""] \
  @LABEL@ $label] $bench_text]
close $handle

set handle [open [file join $out_dir sources.f] w]
puts $handle [join [concat $sources [list $bench]] \n]
close $handle
