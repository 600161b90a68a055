# SRAM clock feeds
# A port is fed again when it leads the latest flip-flop capturing its read data by more than
# 0.4 ns at the slow corner (the kit's SRAM model allows 0.5 ns, and LR table 0 port 1 came out at
# 0.501 ns after an aim of 0.4 ns), or when the paths through its read data have less than 0.1 ns
# of setup slack while it leads by less than 0.25 ns. The new feed aims at a lead of 0.3 ns, since
# every 0.1 ns less lead is taken from the read paths. A port whose address and data inputs would
# keep less than 0.3 ns of setup slack is left alone.
proc sram_pin {buffer} {
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      return $iterm
    }
  }
  return ""
}

proc read_capture {sram_pin} {
  set port [string index [[$sram_pin getMTerm] getName] end]
  set name [[$sram_pin getInst] getName]
  set outputs [get_pins "$name/dout$port*"]
  set worst ""
  foreach pin $outputs {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  set inputs ""
  foreach pin [get_pins -quiet "$name/addr$port* $name/din$port* $name/csb$port $name/web$port $name/wmask$port*"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ($inputs eq "" || $slack < $inputs)} {
      set inputs $slack
    }
  }
  set latest ""
  foreach endpoint [get_fanout -from $outputs -endpoints_only -flat] {
    foreach pin [get_pins -of_objects [$endpoint instance]] {
      if {[get_property $pin is_register_clock]} {
        set arrival [rise_arrival $pin]
        if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
          set latest $arrival
        }
      }
    }
  }
  return [list $latest $worst $inputs]
}

set sram_buffers {}
foreach inst [$block getInsts] {
  if {[string match sram_clock_buffer_* [$inst getName]]} {
    lappend sram_buffers $inst
  }
}
foreach buffer $sram_buffers {
  set pin [sram_pin $buffer]
  lassign [read_capture $pin] latest worst inputs
  set clock [rise_arrival [sta_pin $pin]]
  if {$latest eq "" || $clock eq ""} {
    utl::error FLW 941 "no clock arrival at [[$pin getInst] getName]/[[$pin getMTerm] getName] or its capture flip-flops"
  }
  set lead [expr {$latest - $clock}]
  if {$lead <= 0.4 && ($worst eq "" || $worst >= 0.1 || $lead >= 0.25)} {
    continue
  }
  set advance [expr {0.3 - $lead}]
  if {$advance > 0 && $inputs ne "" && $inputs - $advance < 0.3} {
    utl::warn FLW 945 [format "%s/%s (lead %.3f ns, read slack %.3f ns) kept: its inputs have %.3f ns of setup slack" \
      [[$pin getInst] getName] [[$pin getMTerm] getName] $lead $worst $inputs]
    continue
  }
  set head [branch_head [$buffer findITerm A]]
  set feed [$head getNet]
  set delay [expr {$clock - [rise_arrival [sta_pin [$feed getFirstOutput]]]}]
  set best [choose_feed $head $buffer [expr {$latest - 0.3}] $delay [expr {1000 * $micron}]]
  if {$best eq "" || [lindex $best 1] eq $feed} {
    continue
  }
  rewire $head [lindex $best 1]
  utl::info FLW 936 [format "%s/%s (lead %.3f ns, read slack %.3f ns, input slack %.3f ns) fed from %s instead of %s, lead %.3f ns predicted" \
    [[$pin getInst] getName] [[$pin getMTerm] getName] $lead $worst $inputs [[lindex $best 1] getName] [$feed getName] \
    [expr {0.3 - [lindex $best 3]}]]
}
