yosys -import

set rtl fx_gather_seq.sv
set block_start "// The registered reads equal the arrays' entries for the group register's"

# Sources with the simulation checks present
read_slang --no-synthesis-define -U SYNTHESIS \
  fx_pkg.sv fx_gather_seq.sv fx_key_compare.sv fx_clock_gate.sv ICGx1_ASAP7_75t_L.v \
  gather_seq_invariants.sv \
  --top fx_gather_seq

# Lines of the check block
# The block runs from its comment to the next `endif, found by text so that
# an edit above it cannot shift the selection onto other checks.
set handle [open $rtl r]
set lines [split [read $handle] "\n"]
close $handle

set first 0
set last 0
set assert_lines {}
set number 0
foreach line $lines {
  incr number
  if {[string trim $line] eq $block_start} {
    if {$first != 0} {
      error "the check block opens twice in $rtl, at lines $first and $number"
    }
    set first $number
  } elseif {$first != 0 && $last == 0} {
    if {[string trim $line] eq "`endif"} {
      set last $number
    } elseif {[regexp {^\s*assert\s*\(} $line]} {
      lappend assert_lines $number
    }
  }
}
if {$first == 0 || $last == 0} {
  error "the check block was not found in $rtl"
}
if {[llength $assert_lines] == 0} {
  error "the check block at lines $first to $last of $rtl holds no assert"
}
log "check block: lines $first to $last of $rtl, asserts on lines $assert_lines"

# Every assert of the block is a check cell
set block_pattern {}
foreach number $assert_lines {
  set pattern fx_gather_seq/a:src=*$rtl:$number.*
  select -assert-min 1 fx_gather_seq/t:\$check $pattern %i
  lappend block_pattern $pattern
}
select -set block_checks {*}$block_pattern %u fx_gather_seq/t:\$check %i

# Other checks of the module removed
select -set other_checks fx_gather_seq/t:\$check fx_gather_seq/a:src=*$rtl:* %i @block_checks %d
chformal -remove @other_checks
select -assert-none fx_gather_seq/t:\$check fx_gather_seq/a:src=*$rtl:* %i @block_checks %d

# Kept checks lower to assert cells
design -save read
clk2fflogic
chformal -lower
select -assert-none fx_gather_seq/t:\$check
foreach number $assert_lines {
  select -assert-min 1 fx_gather_seq/t:\$assert fx_gather_seq/a:src=*$rtl:$number.* %i
}
design -load read
