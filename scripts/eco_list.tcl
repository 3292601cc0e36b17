# ---------------------------------------------------------------------------
# eco_list.tcl  Edit list of a trial, resolved on a base layout
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
source scripts/read_layout.tcl

set template_file $::env(ECO_TEMPLATE)
set list_file     $::env(ECO_LIST)
set base_db       $::env(ECO_BASE)/final.odb
if {[info exists ::env(ECO_BASE_DB)]} {
  set base_db $::env(ECO_BASE_DB)
}

file mkdir [file dirname $list_file]
file delete -force $list_file

proc stop {message} {
  puts "ECO LIST FAIL: $message"
  exit 1
}

if {![file isfile $template_file]} {
  stop "no template $template_file"
}
set block [read_layout $base_db "ECO LIST"]

# ===========================================================================
# Layout queries
# ===========================================================================

# Names as written in a template, plain or with the escapes of the database
proc find_inst {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  stop "no instance $name"
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Shortest distance (um) from an instance to any cell on a net
proc distance {inst net} {
  lassign [centre $inst] x y
  set best ""
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] pin_x pin_y
    set length [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $length < $best} {
      set best $length
    }
  }
  return [um $best]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  stop "[plain_name $inst] drives no net"
}

# Non-inverting single-input cells of clock and reset trees: buffers, clock
# buffers and the hold delay cells that repair puts on reset branches
proc is_buffer {inst} {
  regexp {__(buf|clkbuf|bufbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} \
    [[$inst getMaster] getName]
}

# Every net of the buffer tree on a net, with the tree's buffers as
# {net buffers_driven}
proc buffer_tree {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set buffers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        lappend queue [output_net $inst]
        incr buffers
      }
    }
    lappend nets [list $net $buffers]
  }
  return $nets
}

# Nearest net of a list to an instance, as {net distance}
proc nearest {inst nets what} {
  set best {}
  foreach net $nets {
    set length [distance $inst $net]
    if {$best eq "" || $length < [lindex $best 1]} {
      set best [list $net $length]
    }
  }
  if {$best eq ""} {
    stop "no $what"
  }
  return $best
}

# ===========================================================================
# Placeholders
# ===========================================================================

# Each rule gives a list of replacements, and a line is written once for
# each of them
set notes {}

proc rule_q {register} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [plain_name $inst]
    if {$name eq $register || [string first "$register\$" $name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stop "[llength $found] registers named $register"
  }
  set iterm [[lindex $found 0] findITerm Q]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    stop "register $register has no Q net"
  }
  set net [$iterm getNet]
  lappend ::notes "q($register): [plain_name $net] on [plain_name [lindex $found 0]]/Q"
  return [list [plain_name $net]]
}

# The clock tree from a root cell, which ends in leaves that drive no
# buffer of the tree. Clock gates end the walk, so the leaf is ungated.
proc rule_leaf {root near} {
  set inst [find_inst $near]
  set leaves {}
  foreach item [buffer_tree [output_net [find_inst $root]]] {
    lassign $item net buffers
    if {$buffers == 0} {
      lappend leaves $net
    }
  }
  lassign [nearest $inst $leaves "clock leaf below $root"] net length
  lappend ::notes [format "leaf(%s): %s, %.1f um from %s, of %d leaves" \
    $root [plain_name $net] $length $near [llength $leaves]]
  return [list [plain_name $net]]
}

# Nets of the buffer tree from an input port that reach a cell whose name
# starts with the given prefix
proc rule_branch {port prefix near} {
  set inst [find_inst $near]
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "no port net $port"
  }
  set branches {}
  foreach item [buffer_tree [$bterm getNet]] {
    set net [lindex $item 0]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string first $prefix [plain_name [$iterm getInst]]] == 0} {
        lappend branches $net
        break
      }
    }
  }
  lassign [nearest $inst $branches "branch of $port reaching $prefix"] net length
  lappend ::notes [format "branch(%s %s): %s, %.1f um from %s, of %d branches" \
    $port $prefix [plain_name $net] $length $near [llength $branches]]
  return [list [plain_name $net]]
}

# Load pins of the one loaded output of a tie cell, as "instance pin"
proc rule_loads {tie_name} {
  set tie [find_inst $tie_name]
  set pins {}
  foreach output {HI LO} {
    set iterm [$tie findITerm $output]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $tie} {
        lappend pins "[plain_name [$load getInst]] [[$load getMTerm] getName]"
      }
    }
  }
  if {[llength $pins] == 0} {
    stop "tie $tie_name has no loads"
  }
  lappend ::notes "loads($tie_name): [join [lmap pin $pins {join $pin /}] {, }]"
  return $pins
}

# A pin given as INSTANCE/PIN. A register may be named as in the RTL,
# without the suffix that synthesis appends after a dollar sign.
proc pin_net {spec} {
  if {![regexp {^(.+)/([^/]+)$} $spec -> name pin]} {
    stop "pin $spec is not INSTANCE/PIN"
  }
  set inst NULL
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      break
    }
  }
  if {$inst eq "NULL"} {
    if {![info exists ::registers]} {
      set ::registers [dict create]
      foreach cell [$::block getInsts] {
        set cell_name [plain_name $cell]
        if {[set dollar [string first "\$" $cell_name]] > 0} {
          dict lappend ::registers [string range $cell_name 0 [expr {$dollar - 1}]] $cell
        }
      }
    }
    set found {}
    if {[dict exists $::registers $name]} {
      set found [dict get $::registers $name]
    }
    if {[llength $found] != 1} {
      stop "[llength $found] registers named $name"
    }
    set inst [lindex $found 0]
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    stop "[plain_name $inst] has no net on pin $pin"
  }
  return [$iterm getNet]
}

# Registers, latches and clock gates, which have a clock pin
proc is_clocked {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc pin_entry {iterm} {
  list [plain_name [$iterm getInst]] [[$iterm getMTerm] getName] [plain_name [$iterm getNet]]
}

# Load pins of the net on a pin, as {instance pin net}. Ports on the net
# are left out, because an edit list cannot name them.
proc sink_entries {spec} {
  set net [pin_net $spec]
  set entries {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend entries [pin_entry $iterm]
    }
  }
  if {[llength $entries] == 0} {
    stop "net [plain_name $net] on $spec has no load pins"
  }
  set note [format "sinks(%s): %s, %d load pin(s)" $spec [plain_name $net] [llength $entries]]
  if {$note ni $::notes} {
    lappend ::notes $note
  }
  lsort -dictionary -index 0 [lsort -index 1 $entries]
}

# The other input pins of the logic cells that the net on a pin loads,
# with their nets. Clocked cells are passed over, so that no clock, reset
# or scan enable net is taken.
proc side_entries {spec} {
  set net [pin_net $spec]
  set entries {}
  set nets {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || [is_clocked $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set side [$iterm getNet]
      if {[$iterm isInputSignal] && $side ne "NULL" && $side ne $net && ![$side isSpecial]} {
        lappend entries [pin_entry $iterm]
        dict set nets [plain_name $side] 1
      }
    }
  }
  if {[llength $entries] == 0} {
    stop "no logic input beside net [plain_name $net] on $spec"
  }
  set note [format "sides(%s): %d pin(s) on %s" $spec [llength $entries] [join [dict keys $nets] {, }]]
  if {$note ni $::notes} {
    lappend ::notes $note
  }
  lsort -dictionary -index 0 [lsort -index 1 $entries]
}

# Both as "instance pin", for disconnect lines, and as "instance pin net",
# for connect lines
proc pin_text {entries with_net} {
  lmap entry $entries {
    lassign $entry inst pin net
    if {$with_net} {
      format "%-36s %-7s %s" $inst $pin $net
    } else {
      format "%-36s %s" $inst $pin
    }
  }
}

proc rule_sinks {spec} {
  pin_text [sink_entries $spec] 0
}

proc rule_sinknets {spec} {
  pin_text [sink_entries $spec] 1
}

proc rule_sides {spec} {
  pin_text [side_entries $spec] 0
}

proc rule_sidenets {spec} {
  pin_text [side_entries $spec] 1
}

set rules {q 1 leaf 2 branch 3 loads 1 sinks 1 sinknets 1 sides 1 sidenets 1}

# ===========================================================================
# Edit list
# ===========================================================================

set channel [open $template_file r]
set template [split [read $channel] "\n"]
close $channel

set body {}
set number 0
foreach line $template {
  incr number
  set code $line
  set comment ""
  if {[set hash [string first "#" $line]] >= 0} {
    set code    [string range $line 0 [expr {$hash - 1}]]
    set comment [string range $line $hash end]
  }
  set matches [regexp -all -inline -indices {@([a-z]+)\(([^()]*)\)} $code]
  if {[llength $matches] == 0} {
    if {[string first "@" $code] >= 0} {
      stop "$template_file line $number: unparsed placeholder: $line"
    }
    lappend body $line
    continue
  }
  if {[llength $matches] > 3} {
    stop "$template_file line $number: one placeholder a line"
  }
  lassign $matches whole rule_range arguments_range
  set rule [string range $code {*}$rule_range]
  set arguments [split [string range $code {*}$arguments_range] ,]
  if {![dict exists $rules $rule] || [llength $arguments] != [dict get $rules $rule]} {
    stop "$template_file line $number: unknown rule or wrong arguments: $line"
  }
  foreach value [rule_$rule {*}$arguments] {
    lappend body [string replace $code {*}$whole $value]
  }
}

set channel [open $list_file w]
puts $channel "# Written by scripts/eco_list.tcl from $template_file"
puts $channel "# on $base_db, with these names of the layout:"
foreach note $::notes {
  puts $channel "#   $note"
}
puts $channel ""
puts $channel [string trimright [join $body "\n"]]
close $channel
puts "ECO LIST: $list_file, [llength $::notes] placeholder(s) resolved"
