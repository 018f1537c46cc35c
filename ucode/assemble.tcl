if {[llength $argv] < 2 || [llength $argv] > 3} {
    puts stderr "usage: tclsh assemble.tcl SOURCE.uc OUTPUT.hex ?LISTING?"
    exit 2
}
lassign $argv source_path hex_path listing_path

set store_words 1024
set table_words 16
set case_words 4
set case_table_words 32

# OPCODES AND OPERAND FORMS
set opcodes [dict create \
    nop   {0x00 none}     add  {0x01 alu}     sub   {0x02 alu}     and   {0x03 alu} \
    or    {0x04 alu}      xor  {0x05 alu}     andn  {0x06 alu}     shl   {0x07 shift} \
    shr   {0x08 shift}    setb {0x09 shift}   clrb  {0x0A shift}   ext   {0x0B extract} \
    ins   {0x0C insert}   fns  {0x0D unary}   beq   {0x10 compare} bne   {0x11 compare} \
    bbs   {0x12 bit}      bbc  {0x13 bit}     jmp   {0x14 jump}    bltu  {0x15 compare} \
    jidx  {0x16 index}    rds  {0x18 special}  dirrd {0x20 dirrd}  dirwr {0x21 dirwr}   lbrd  {0x22 lbrd} \
    lbwr  {0x23 lbwr}     lock {0x24 unary}   unlock {0x25 source} send  {0x28 send} \
    memrd {0x29 source}   memwr {0x2A source} clrf  {0x2C clrf}    ack   {0x2D ack} \
    wait  {0x30 wait}     end  {0x31 end}]

# Mnemonic suffixes and the bits they set: aux of dirrd and dirwr, pos of the others
set suffixes [dict create dirrd {case 1} dirwr {claim 1} send {end 1 count 2 multicast 8 wait 32} \
    memrd {wait 32} memwr {wait 32}]
set wait_bit 32

# Bits of send's pos set by its node operand: owner(rN) and 'except req'
set owner_bit 4
set except_bit 16

# NAMED CONSTANTS
set constants [dict create \
    GETS 1 GETX 2 PUTX 3 INV_ACK 4 RECALL_DATA 5 RECALL_RACE 6 \
    INV 8 RECALL_S 9 RECALL_X 10 DATA_S 11 DATA_X 12 WB_ACK 13 \
    HIT 0 FREE 1 NONE 2 WAY 3 STATE 6 STATE_S 6 STATE_M 7 OWNER 9 LINE 24 \
    WAY_BITS 3 STATE_BITS 2 OWNER_BITS 6 LINE_BITS 40 \
    DIR_I 0 DIR_S 1 DIR_M 2 DIR_T 3 \
    FLAG_MEM 0 FLAG_WB 1 FLAG_RACE 2 FLAG_DATA 3 \
    WAIT_ACKS 0 WAIT_MEM 1 WAIT_RECALL 2 \
    ENTRY_GETS 0x010 ENTRY_GETX 0x020 ENTRY_PUTX 0x030 \
    LOCK_TAKEN 0 LOCK_FULL 0x10]

# Short names that only mean something in one operand position.
set messages [dict create INV 8 RECALL_S 9 RECALL_X 10 DATA_S 11 DATA_X 12 WB_ACK 13]
set specials [dict create HEADER 0 ADDRESS 1 SOURCE 2 REPLY 3 REPLIER 4 CONTEXT 5]
set flag_names [dict create MEM 1 WB 2 RACE 4 DATA 8]
set wait_names [dict create ACKS 1 MEM 2 RECALL 4]
set state_names [dict create I 0 S 1 M 2 T 3]

# Cases of dirrd.case, by the index that the directory read gives. Index 3 is never given.
set case_names [dict create victim 0 free 1 none 2 shared 4 transient 5 owned 6 mine 7]
set case_indices {0 1 2 4 5 6 7}

set labels [dict create]
set errors {}
set warnings {}

proc error_at {line message} {
    global errors source_name
    lappend errors "$source_name:$line: $message"
}

proc warn_at {line message} {
    global warnings source_name
    lappend warnings "$source_name:$line: warning: $message"
}

# EXPRESSIONS
# Names resolve in the given scopes first, then as constants, then as labels. Numbers are
# decimal, 0x hexadecimal or 0b binary; operators are those of Tcl expr on integers.
proc evaluate {text scopes} {
    global constants labels
    set tokens [regexp -all -inline {0[xX][0-9a-fA-F]+|0[bB][01]+|[0-9]+|[A-Za-z_][A-Za-z0-9_]*|<<|>>|[-+|&~()*^]|\S} $text]
    if {[llength $tokens] == 0} {
        error "missing value"
    }
    set parts {}
    foreach token $tokens {
        if {[regexp {^0[xX]([0-9a-fA-F]+)$} $token -> digits]} {
            lappend parts [expr "0x$digits"]
        } elseif {[regexp {^0[bB]([01]+)$} $token -> digits]} {
            lappend parts [expr "0b$digits"]
        } elseif {[regexp {^[0-9]+$} $token]} {
            lappend parts [scan $token %lld]
        } elseif {[regexp {^[A-Za-z_]} $token]} {
            set found 0
            foreach scope [concat $scopes [list $constants $labels]] {
                if {[dict exists $scope $token]} {
                    lappend parts [dict get $scope $token]
                    set found 1
                    break
                }
            }
            if {!$found} {
                error "undefined label or name '$token'"
            }
        } elseif {$token in {<< >> - + | & ~ ( ) * ^}} {
            lappend parts $token
        } else {
            error "unexpected '$token' in '$text'"
        }
    }
    if {[catch {expr [join $parts " "]} result]} {
        error "cannot evaluate '$text'"
    }
    if {![string is entier -strict $result]} {
        error "'$text' is not an integer"
    }
    return $result
}

proc in_range {value low high what} {
    if {$value < $low || $value > $high} {
        error "$what $value out of range $low to $high"
    }
    return $value
}

# REGISTERS
# r0 reads zero, except where the hardware reads the request through it: as the address of
# the commands below ('line') and as any second operand register ('req').
set line_users {dirrd dirwr send memrd memwr lock}

proc refuse_alias {text} {
    if {$text eq "line"} {
        error "'line' stands for r0 only as the address of dirrd, dirwr, send, memrd, memwr and lock"
    }
    if {$text eq "req"} {
        error "'req' stands for r0 only as a second operand register"
    }
}

proc register {text {low 0} {high 7}} {
    refuse_alias $text
    if {![regexp {^[rR]([0-9]+)$} $text -> number]} {
        error "expected a register, found '$text'"
    }
    set number [scan $number %d]
    if {$number > 7} {
        error "bad register '$text'"
    }
    if {$number < $low || $number > $high} {
        error "register '$text' not allowed here (r$low to r$high)"
    }
    return $number
}

proc is_register {text} {
    return [regexp {^([rR][0-9]+|line|req)$} $text]
}

proc address_register {text mnemonic} {
    if {$text eq "line"} {
        return 0
    }
    set number [register $text]
    if {$number == 0} {
        error "r0 as the address of $mnemonic reads the request's line; write 'line'"
    }
    return $number
}

proc second_register {text} {
    if {$text eq "req"} {
        return 0
    }
    set number [register $text]
    if {$number == 0} {
        error "r0 as a second operand reads the requesting node; write 'req'"
    }
    return $number
}

# SOURCE PASS: LABELS, DIRECTIVES, ADDRESSES
set source_name [file tail $source_path]
if {[catch {open $source_path r} channel]} {
    puts stderr "cannot read $source_path"
    exit 2
}
set source_lines [split [read $channel] "\n"]
close $channel

set pc 0
set records {}
set owner_line [dict create]
set from_source [dict create]
set tables {}
set table {}
set case_index -1
set global_fill {}
set label_at [dict create]

proc case_name {index} {
    global case_names
    dict for {name value} $case_names {
        if {$value == $index} {
            return $name
        }
    }
    return $index
}

proc place {address line mnemonic operands kind} {
    global records owner_line store_words from_source table case_index case_words
    if {$kind eq "source" && $table ne {} && [dict get $table kind] eq "case"} {
        set limit [expr {[dict get $table base] + ($case_index + 1) * $case_words}]
        if {$address >= $limit} {
            error_at $line "case '[case_name $case_index]' of table '[dict get $table name]' holds more than $case_words instructions"
            return 0
        }
    }
    if {$address < 0 || $address >= $store_words} {
        error_at $line "address [format 0x%03x $address] outside the microcode store"
        return 0
    }
    if {[dict exists $owner_line $address]} {
        error_at $line "address [format 0x%03x $address] already holds the instruction of line [dict get $owner_line $address]"
        return 0
    }
    dict set owner_line $address $line
    set case {}
    if {$kind eq "source"} {
        dict set from_source $address 1
        if {$table ne {} && $case_index >= 0} {
            set case [list [dict get $table base] $case_index]
        }
    }
    lappend records [list $address $line $mnemonic $operands $kind $case]
    return 1
}

proc close_table {} {
    global table tables pc case_index owner_line case_words
    if {$table eq {}} {
        return
    }
    set base [dict get $table base]
    set size [dict get $table size]
    if {[dict get $table others] ne {}} {
        lassign [dict get $table others] line text
        lassign [split_instruction $text] mnemonic operands
        if {[dict get $table kind] eq "case"} {
            # A case is entered at its first word only.
            for {set index 0} {$index < 8} {incr index} {
                if {![dict exists [dict get $table cases] $index]} {
                    set address [expr {$base + $index * $case_words}]
                    place $address $line $mnemonic $operands others
                    dict set table bodies $index [list $address]
                }
            }
        } else {
            for {set address $base} {$address < $base + $size} {incr address} {
                if {![dict exists $owner_line $address]} {
                    place $address $line $mnemonic $operands table
                }
            }
        }
    }
    lappend tables $table
    if {$pc < $base + $size} {
        set pc [expr {$base + $size}]
    }
    set table {}
    set case_index -1
}

proc split_instruction {text} {
    set text [string trim $text]
    if {![regexp {^(\S+)\s*(.*)$} $text -> mnemonic operands]} {
        return [list {} {}]
    }
    return [list [string tolower $mnemonic] [string trim $operands]]
}

proc define_label {name line} {
    global labels constants pc label_at
    if {[dict exists $labels $name] || [dict exists $constants $name]} {
        error_at $line "duplicate name '$name'"
        return
    }
    if {[is_register $name]} {
        error_at $line "label '$name' looks like a register"
        return
    }
    dict set labels $name $pc
    dict lappend label_at $pc $name
}

set line 0
foreach text $source_lines {
    incr line
    set text [string trim [regsub {;.*$} $text ""]]
    while {[regexp {^([A-Za-z_][A-Za-z0-9_]*):\s*(.*)$} $text -> name rest]} {
        define_label $name $line
        set text $rest
    }
    if {$text eq ""} {
        continue
    }

    if {[string index $text 0] eq "."} {
        regexp {^(\.\S+)\s*(.*)$} $text -> directive argument
        set argument [string trim $argument]
        if {[catch {
            switch -- $directive {
                .equ {
                    if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\s*,\s*(.+)$} $argument -> name value]} {
                        error ".equ needs NAME, VALUE"
                    }
                    if {[dict exists $constants $name] || [dict exists $labels $name]} {
                        error "duplicate name '$name'"
                    }
                    if {[is_register $name]} {
                        error "'$name' looks like a register"
                    }
                    dict set constants $name [evaluate $value {}]
                }
                .org {
                    close_table
                    set pc [in_range [evaluate $argument {}] 0 [expr {$store_words - 1}] ".org address"]
                }
                .align {
                    close_table
                    set step [evaluate $argument {}]
                    if {$step < 1 || ($step & ($step - 1)) != 0} {
                        error ".align needs a power of two"
                    }
                    set pc [expr {($pc + $step - 1) / $step * $step}]
                }
                .table {
                    close_table
                    if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $argument]} {
                        error ".table needs a label"
                    }
                    set pc [expr {($pc + $table_words - 1) / $table_words * $table_words}]
                    define_label $argument $line
                    set table [dict create name $argument base $pc size $table_words kind resume \
                        line $line cases {} others {}]
                }
                .dirtable {
                    close_table
                    if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $argument]} {
                        error ".dirtable needs a label"
                    }
                    set pc [expr {($pc + $case_table_words - 1) / $case_table_words * $case_table_words}]
                    define_label $argument $line
                    set table [dict create name $argument base $pc size $case_table_words kind case \
                        line $line cases {} others {} bodies {}]
                }
                .jtable {
                    close_table
                    if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\s*,\s*(.+)$} $argument -> name entries]} {
                        error ".jtable needs NAME, ENTRIES"
                    }
                    set entries [in_range [evaluate $entries {}] 2 $store_words "table size"]
                    define_label $name $line
                    set table [dict create name $name base $pc size $entries kind jump \
                        line $line cases {} others {}]
                }
                .case {
                    if {$table eq {}} {
                        error ".case outside a .table"
                    }
                    if {[dict get $table kind] eq "resume"} {
                        set index [in_range [evaluate $argument [list $flag_names]] 0 15 "reply index"]
                    } elseif {[dict get $table kind] eq "case"} {
                        if {![dict exists $case_names $argument]} {
                            error "unknown case '$argument', expected one of [join [dict keys $case_names] {, }]"
                        }
                        set index [dict get $case_names $argument]
                    } else {
                        set index [in_range [evaluate $argument {}] 0 [expr {[dict get $table size] - 1}] "table index"]
                    }
                    if {[dict exists [dict get $table cases] $index]} {
                        if {[dict get $table kind] eq "case"} {
                            error "case '$argument' already has a body"
                        }
                        error "index $index already has a case"
                    }
                    dict set table cases $index $line
                    set case_index $index
                    if {[dict get $table kind] eq "case"} {
                        set pc [expr {[dict get $table base] + $index * $case_words}]
                    } else {
                        set pc [expr {[dict get $table base] + $index}]
                    }
                }
                .others {
                    if {$table eq {}} {
                        error ".others outside a .table"
                    }
                    dict set table others [list $line $argument]
                }
                .fill {
                    set global_fill [list $line $argument]
                }
                default {
                    error "unknown directive '$directive'"
                }
            }
        } message]} {
            error_at $line $message
        }
        continue
    }

    if {$table ne {} && $case_index < 0} {
        error_at $line "instruction in table '[dict get $table name]' before its first .case"
        continue
    }
    lassign [split_instruction $text] mnemonic operands
    if {[place $pc $line $mnemonic $operands source] && $table ne {} && [dict get $table kind] eq "case"} {
        set bodies [dict get $table bodies]
        dict lappend bodies $case_index $pc
        dict set table bodies $bodies
    }
    incr pc
}
close_table

# Holes up to the last word, and one more for an even count, take the fill instruction.
set last -1
foreach address [dict keys $owner_line] {
    if {$address > $last} {
        set last $address
    }
}
set words [expr {(($last + 2) / 2) * 2}]
for {set address 0} {$address < $words} {incr address} {
    if {![dict exists $owner_line $address]} {
        if {$global_fill eq {}} {
            lappend records [list $address 0 nop {} fill {}]
        } else {
            lassign $global_fill fill_line fill_text
            lassign [split_instruction $fill_text] mnemonic operands
            lappend records [list $address $fill_line $mnemonic $operands fill {}]
        }
    }
}

# ENCODING PASS
proc target {text} {
    global store_words
    return [in_range [evaluate $text {}] 0 [expr {$store_words - 1}] "branch target"]
}

proc immediate {text low high what} {
    return [in_range [evaluate $text {}] $low $high $what]
}

proc field_length {keywords mnemonic} {
    foreach key {pos len} {
        if {![dict exists $keywords $key]} {
            error "$mnemonic needs pos= and len="
        }
    }
    set pos [in_range [evaluate [dict get $keywords pos] {}] 0 63 "bit position"]
    set len [in_range [evaluate [dict get $keywords len] {}] 1 64 "field length"]
    if {$pos + $len > 64} {
        error "field pos=$pos len=$len passes bit 63"
    }
    return [list $pos $len]
}

# A wait's conditions and resume base, after the operands that the command itself takes
proc wait_operands {condition base} {
    global wait_names
    set condition [in_range [evaluate $condition [list $wait_names]] 1 7 "wait condition"]
    return [list $condition [target $base]]
}

# Sharers of dirwr: b, b|{req}, {req} or {owner}|{req}. {owner} is the owner field of rd.
proc sharer_operand {text} {
    if {[string first "\{" $text] < 0} {
        return [list 0 $text]
    }
    set others {}
    set named {}
    foreach term [split $text |] {
        set term [string trim $term]
        if {[regexp {^\{\s*(req|owner)\s*\}$} $term -> name]} {
            lappend named $name
        } else {
            lappend others $term
        }
    }
    set named [lsort $named]
    if {[llength $others] == 1 && $named eq "req"} {
        return [list 1 [lindex $others 0]]
    }
    if {[llength $others] == 0 && $named eq "req"} {
        return [list 2 {}]
    }
    if {[llength $others] == 0 && $named eq "owner req"} {
        return [list 3 {}]
    }
    error "sharers '$text' must be b, b|{req}, {req} or {owner}|{req}"
}

proc encode {mnemonic operands} {
    global opcodes suffixes messages specials flag_names wait_names state_names line_users \
        owner_bit except_bit wait_bit
    set parts [split $mnemonic .]
    set base [lindex $parts 0]
    if {![dict exists $opcodes $base]} {
        error "unknown opcode '$mnemonic'"
    }
    set flags 0
    foreach suffix [lrange $parts 1 end] {
        if {![dict exists $suffixes $base] || ![dict exists [dict get $suffixes $base] $suffix]} {
            error "unknown opcode '$mnemonic'"
        }
        set bit [dict get $suffixes $base $suffix]
        if {$flags & $bit} {
            error "unknown opcode '$mnemonic'"
        }
        set flags [expr {$flags | $bit}]
    }
    lassign [dict get $opcodes $base] opcode form
    set waits [expr {($flags & $wait_bit) != 0}]

    set positional {}
    set keywords [dict create]
    if {$operands ne ""} {
        foreach operand [split $operands ,] {
            set operand [string trim $operand]
            if {[regexp {^([a-z]+)\s*=\s*(.+)$} $operand -> key value]} {
                dict set keywords $key [string trim $value]
            } else {
                lappend positional $operand
            }
        }
    }
    set allowed [dict create extract {pos len} insert {pos len} index {pos len} dirwr {fail state owner} \
        lbwr {mask} send {fail} end {fail}]
    foreach key [dict keys $keywords] {
        if {![dict exists $allowed $form] || $key ni [dict get $allowed $form]} {
            error "$mnemonic takes no '$key='"
        }
    }
    set counts [dict create none 0 alu 3 shift 3 extract 2 insert 3 unary 2 compare 3 bit 3 \
        jump 1 index 2 special 2 dirrd 2 dirwr 3 lbrd 2 lbwr 2 source 1 send 3 clrf 1 ack 1 wait 2 end 0]
    set count [dict get $counts $form]
    if {$waits} {
        # condition and resume table
        incr count 2
    }
    if {$form eq "dirrd" && $flags} {
        # case table
        incr count
    }
    if {[llength $positional] != $count} {
        error "$mnemonic takes $count operands, found [llength $positional]"
    }
    lassign $positional first second third fourth fifth

    # Fail target of dirwr.claim, end and send.end
    set needs_fail [expr {($base eq "dirwr" && $flags) || $base eq "end" || ($base eq "send" && ($flags & 1))}]
    if {$needs_fail && ![dict exists $keywords fail]} {
        error "$mnemonic needs fail="
    }
    if {!$needs_fail && [dict exists $keywords fail]} {
        error "$mnemonic takes no 'fail='"
    }

    # Commands whose r0 address is the request's line
    set address_form [expr {$base in $line_users}]

    set rd 0; set ra 0; set rb 0; set b_imm 0; set pos 0; set len 0; set aux 0; set imm 0
    set wait {}
    set case_table {}
    switch -- $form {
        none {}
        alu - shift - insert {
            set rd [register $first 1]
            set ra [register $second]
            if {[is_register $third]} {
                set rb [second_register $third]
            } else {
                set b_imm 1
                if {$form eq "alu"} {
                    set imm [immediate $third -2147483648 2147483647 "immediate"]
                } elseif {$form eq "shift"} {
                    set imm [immediate $third 0 63 "bit number"]
                }
            }
            if {$form eq "insert"} {
                lassign [field_length $keywords $mnemonic] pos len
                if {$b_imm} {
                    set high [expr {min((1 << $len) - 1, 2147483647)}]
                    set low [expr {-(1 << ($len - 1))}]
                    set imm [immediate $third $low $high "inserted value"]
                }
                set len [expr {$len - 1}]
            }
        }
        extract {
            set rd [register $first 1]
            set ra [register $second]
            lassign [field_length $keywords $mnemonic] pos len
            set len [expr {$len - 1}]
        }
        unary {
            set rd [register $first 1]
            if {$address_form} {
                set ra [address_register $second $mnemonic]
            } else {
                set ra [register $second]
            }
        }
        compare {
            set ra [register $first]
            set rb [second_register $second]
            set imm [target $third]
        }
        bit {
            set ra [register $first]
            set pos [immediate $second 0 63 "bit position"]
            set imm [target $third]
        }
        jump {
            set imm [target $first]
        }
        index {
            set ra [register $first]
            lassign [field_length $keywords $mnemonic] pos len
            if {$len > 10} {
                error "jidx field of $len bits selects more entries than the store holds"
            }
            set imm [target $second]
            set len [expr {$len - 1}]
        }
        special {
            set rd [register $first 1]
            set aux [in_range [evaluate $second [list $specials]] 0 5 "special operand"]
        }
        dirrd {
            set rd [register $first 1 6]
            set ra [address_register $second $mnemonic]
            if {$flags} {
                set aux 1
                set imm [target $third]
                set case_table $imm
            }
        }
        dirwr {
            set rd [register $first]
            set ra [address_register $second $mnemonic]
            lassign [sharer_operand $third] len sharers
            if {$sharers ne {}} {
                if {[is_register $sharers]} {
                    set rb [second_register $sharers]
                } elseif {$flags} {
                    error "$mnemonic takes its sharers from a register, because imm holds the fail target"
                } else {
                    set b_imm 1
                    set imm [immediate $sharers -2147483648 2147483647 "sharers"]
                }
            }
            if {[dict exists $keywords state]} {
                set state [in_range [evaluate [dict get $keywords state] [list $state_names]] 0 3 "state"]
                set pos [expr {32 | $state}]
                if {[dict exists $keywords owner]} {
                    set owner [dict get $keywords owner]
                    if {$owner eq "req"} {
                        set pos [expr {$pos | 16}]
                    } elseif {[catch {evaluate $owner {}} value] || $value != 0} {
                        error "owner= takes req or 0"
                    }
                }
            } elseif {[dict exists $keywords owner]} {
                error "$mnemonic needs state= with owner=, or it takes both from $first"
            }
            if {$flags} {
                set aux 1
                set imm [target [dict get $keywords fail]]
            }
        }
        lbrd {
            set rd [register $first 1]
            set imm [immediate $second 0 7 "line word"]
        }
        lbwr {
            set ra [register $first]
            set word [immediate $second 0 7 "line word"]
            set mask 255
            if {[dict exists $keywords mask]} {
                set mask [in_range [evaluate [dict get $keywords mask] {}] 1 255 "byte mask"]
            }
            set imm [expr {($mask << 8) | $word}]
        }
        source {
            if {$address_form} {
                set ra [address_register $first $mnemonic]
            } else {
                set ra [register $first]
            }
            if {$waits} {
                set pos $wait_bit
                lassign [wait_operands $second $third] len imm
                set wait [list $len $imm]
            }
        }
        send {
            set aux [evaluate $first [list $messages]]
            if {$aux < 8 || $aux > 13} {
                error "message type $aux is not sent by the home"
            }
            set ra [address_register $second $mnemonic]
            set pos $flags
            set ends [expr {$flags & 1}]
            set multicast [expr {$flags & 8}]
            if {$ends && $waits} {
                error "$mnemonic cannot wait, because the context ends"
            }
            if {$multicast} {
                if {$aux > 10} {
                    error "$mnemonic sends only request-channel messages without data (INV, RECALL_S, RECALL_X)"
                }
                if {$flags & 2} {
                    error "$mnemonic raises the count by the nodes in its mask; .count does not apply"
                }
                if {$ends} {
                    error "$mnemonic cannot end, because its acknowledgements come back to the context"
                }
                if {[regexp {^(\S+)\s+except\s+(\S+)$} $third -> mask except]} {
                    if {$except ne "req"} {
                        error "$mnemonic can leave out only the requester ('except req')"
                    }
                    set pos [expr {$pos | $except_bit}]
                    set third $mask
                }
                if {[regexp {^owner\s*\(} $third]} {
                    error "$mnemonic takes a node mask, not owner()"
                }
                if {![regexp {^[rR][0-9]+$} $third]} {
                    error "$mnemonic takes its node mask from a register (r1 to r7)"
                }
                set rb [register $third 1]
            } elseif {[regexp {\sexcept\s} $third]} {
                error "'except' needs send.multicast"
            } elseif {[regexp {^owner\s*\(\s*(\S+)\s*\)$} $third -> holder]} {
                set rd [register $holder 1]
                set pos [expr {$pos | $owner_bit}]
            } elseif {[is_register $third]} {
                set rb [second_register $third]
            } elseif {$ends} {
                error "$mnemonic takes its node from a register"
            } elseif {$waits} {
                error "$mnemonic takes its node from a register or owner(), because imm holds the resume base"
            } else {
                set b_imm 1
                set imm [immediate $third 0 63 "node"]
            }
            if {$ends} {
                set imm [target [dict get $keywords fail]]
            }
            if {$waits} {
                lassign [wait_operands $fourth $fifth] len imm
                set wait [list $len $imm]
            }
        }
        clrf {
            set aux [in_range [evaluate $first [list $flag_names]] 1 15 "flag mask"]
        }
        ack {
            if {[is_register $first]} {
                set rb [second_register $first]
            } else {
                set b_imm 1
                set imm [immediate $first -128 127 "acknowledgement count"]
            }
        }
        wait {
            set aux [in_range [evaluate $first [list $wait_names]] 1 7 "wait condition"]
            set imm [target $second]
        }
        end {
            set imm [target [dict get $keywords fail]]
        }
    }
    set word [expr {($opcode << 58) | ($rd << 55) | ($ra << 52) | ($rb << 49) | ($b_imm << 48) \
        | ($pos << 42) | ($len << 36) | ($aux << 32) | ($imm & 0xFFFFFFFF)}]

    # Instructions that never go on to the next address. WAIT resumes in its table on every
    # reply, since the assembler leaves its fall-through bit (pos[5]) clear.
    set stops [expr {$form in {jump index end wait} || ($base eq "send" && ($flags & 1)) || $case_table ne {}}]
    return [dict create word $word form $form aux $aux imm $imm needs_fail $needs_fail len $len \
        wait $wait case_table $case_table stops $stops]
}

# Reply indices {DATA, RACE, WB, MEM} at which a wait with this condition can wake. A command
# with wait goes on to the next address instead when the flags are exactly the expected ones:
# FLAG_DATA for RECALL and FLAG_MEM for MEM, and none for ACKS alone.
proc reachable {condition falls_through} {
    set expected [expr {(($condition & 4) ? 8 : 0) | (($condition & 2) ? 1 : 0)}]
    set indices {}
    for {set index 0} {$index < 16} {incr index} {
        set mem [expr {$index & 1}]
        set wb [expr {($index >> 1) & 1}]
        set race [expr {($index >> 2) & 1}]
        set data [expr {($index >> 3) & 1}]
        if {($condition & 2) && !$mem} {
            continue
        }
        if {($condition & 4) && !($data || ($race && $wb))} {
            continue
        }
        if {$falls_through && $index == $expected} {
            continue
        }
        lappend indices $index
    }
    return $indices
}

set image [dict create]
set stops [dict create]
set waits {}
set branches {}
set indexed {}
set case_reads {}
foreach record $records {
    lassign $record address line mnemonic operands kind case
    if {[catch {encode $mnemonic $operands} result]} {
        error_at $line $result
        continue
    }
    dict set image $address [dict get $result word]
    dict set stops $address [dict get $result stops]
    set form [dict get $result form]
    if {$form eq "wait"} {
        lappend waits [list $address $line [dict get $result aux] [dict get $result imm] 0]
    } elseif {[dict get $result wait] ne {}} {
        lassign [dict get $result wait] condition base
        lappend waits [list $address $line $condition $base 1]
    } elseif {[dict get $result case_table] ne {}} {
        lappend case_reads [list $line [dict get $result case_table]]
    } elseif {$form eq "index"} {
        lappend indexed [list $line [dict get $result imm] [expr {1 << ([dict get $result len] + 1)}]]
    } elseif {$form in {compare bit jump} || [dict get $result needs_fail]} {
        lappend branches [list $line [dict get $result imm]]
    }
}

# CHECKS
foreach branch $branches {
    lassign $branch line address
    if {![dict exists $from_source $address]} {
        error_at $line "branch target [format 0x%03x $address] holds no instruction"
    }
}

# A jidx lands on a jump table, and every entry its field can select holds an instruction.
set jump_tables [dict create]
set case_tables [dict create]
foreach entry $tables {
    if {[dict get $entry kind] eq "jump"} {
        dict set jump_tables [dict get $entry base] $entry
    } elseif {[dict get $entry kind] eq "case"} {
        dict set case_tables [dict get $entry base] $entry
    }
}
set jump_used [dict create]
foreach jump $indexed {
    lassign $jump line base entries
    if {![dict exists $jump_tables $base]} {
        error_at $line "jidx target [format 0x%03x $base] is not a .jtable"
        continue
    }
    set entry [dict get $jump_tables $base]
    dict set jump_used $base 1
    if {$entries > [dict get $entry size]} {
        error_at $line "jidx field selects $entries entries, table '[dict get $entry name]' holds [dict get $entry size]"
        continue
    }
    for {set index 0} {$index < $entries} {incr index} {
        if {![dict exists $owner_line [expr {$base + $index}]]} {
            error_at $line "entry $index of table '[dict get $entry name]' holds no instruction"
        }
    }
}

# A dirrd.case lands on a case table, whose base the hardware takes from imm[9:5] alone, and
# every case the read can give has a body.
set case_used [dict create]
foreach read $case_reads {
    lassign $read line base
    if {$base % $case_table_words != 0} {
        error_at $line "dirrd.case table [format 0x%03x $base] is not aligned to $case_table_words"
        continue
    }
    if {![dict exists $case_tables $base]} {
        error_at $line "dirrd.case target [format 0x%03x $base] is not a .dirtable"
        continue
    }
    set entry [dict get $case_tables $base]
    dict set case_used $base 1
    foreach index $case_indices {
        if {![dict exists $owner_line [expr {$base + $index * $case_words}]]} {
            error_at $line "case '[case_name $index]' of table '[dict get $entry name]' holds no instruction"
        }
    }
}

# A case body ends in an instruction that never goes on to the next address, so that it
# neither falls into the next case nor runs off into the fill.
foreach entry [dict values $case_tables] {
    dict for {index addresses} [dict get $entry bodies] {
        set last [lindex $addresses end]
        if {![dict exists $stops $last] || [dict get $stops $last]} {
            continue
        }
        set name [case_name $index]
        if {[llength $addresses] < $case_words} {
            set into "its unused words"
        } elseif {$index == 7} {
            set into "the word after the table"
        } else {
            set into "case '[case_name [expr {$index + 1}]]'"
        }
        foreach record $records {
            if {[lindex $record 0] == $last} {
                set line [lindex $record 1]
                set mnemonic [lindex $record 2]
            }
        }
        error_at $line "case '$name' of table '[dict get $entry name]' falls into $into: '$mnemonic' goes on to the next address"
    }
}

set table_reach [dict create]
foreach wait $waits {
    lassign $wait address line condition base falls_through
    if {$base % $table_words != 0} {
        error_at $line "resume base [format 0x%03x $base] is not aligned to $table_words"
        continue
    }
    if {$falls_through && ![dict exists $owner_line [expr {$address + 1}]]} {
        error_at $line "the expected reply goes on to [format 0x%03x [expr {$address + 1}]], which holds no instruction"
    }
    foreach index [reachable $condition $falls_through] {
        dict lappend table_reach $base $index
        if {![dict exists $image [expr {$base + $index}]] || ![dict exists $owner_line [expr {$base + $index}]]} {
            error_at $line "resume entry [format 0x%03x [expr {$base + $index}]] (reply index $index) holds no instruction"
        }
    }
}

# A case may run on only through entries that no reply can select.
foreach record $records {
    lassign $record address line mnemonic operands kind case
    if {$case eq {}} {
        continue
    }
    lassign $case base index
    set offset [expr {$address - $base}]
    if {$offset == $index || $offset >= $table_words || ![dict exists $table_reach $base]} {
        continue
    }
    if {$offset in [dict get $table_reach $base]} {
        error_at $line "case $index runs into entry $offset of its table, which a reply can select"
    }
}

foreach entry $tables {
    set base [dict get $entry base]
    if {[dict get $entry kind] eq "resume" && ![dict exists $table_reach $base]} {
        warn_at [dict get $entry line] "table '[dict get $entry name]' is not the base of any wait"
    }
    if {[dict get $entry kind] eq "jump" && ![dict exists $jump_used $base]} {
        warn_at [dict get $entry line] "table '[dict get $entry name]' is not the target of any jidx"
    }
    if {[dict get $entry kind] eq "case" && ![dict exists $case_used $base]} {
        warn_at [dict get $entry line] "table '[dict get $entry name]' is not the target of any dirrd.case"
    }
}

foreach message $warnings {
    puts stderr $message
}
if {[llength $errors] > 0} {
    foreach message $errors {
        puts stderr $message
    }
    puts stderr "[llength $errors] error(s), no output written"
    exit 1
}

# OUTPUT
set hex [open $hex_path w]
puts $hex "// Generated by assemble.tcl from $source_name, do not edit"
for {set address 0} {$address < $words} {incr address} {
    puts $hex [format %016llx [dict get $image $address]]
}
close $hex

if {$listing_path ne ""} {
    set records [lsort -integer -index 0 $records]
    set listing [open $listing_path w]
    puts $listing "addr  word              line  source"
    foreach record $records {
        lassign $record address line mnemonic operands kind case
        set names ""
        if {[dict exists $label_at $address]} {
            set names "[join [dict get $label_at $address] ": "]: "
        }
        set text [string trimright "$names$mnemonic $operands"]
        if {$kind eq "table"} {
            set text "$text  (unused entry)"
        } elseif {$kind eq "others"} {
            set text "$text  (other cases)"
        } elseif {$kind eq "fill"} {
            set text "$text  (fill)"
        }
        puts $listing [format "%03x   %016llx  %4d  %s" $address [dict get $image $address] $line $text]
    }
    puts $listing ""
    puts $listing "tables"
    foreach entry $tables {
        set base [dict get $entry base]
        set reach {}
        set cases [lsort -integer [dict keys [dict get $entry cases]]]
        if {[dict get $entry kind] eq "jump"} {
            set reach "by jidx, [dict get $entry size] entries"
        } elseif {[dict get $entry kind] eq "case"} {
            set reach "by dirrd.case, $case_words words a case"
            set names {}
            foreach index $cases {
                lappend names [case_name $index]
            }
            set cases [join $names ","]
        } elseif {[dict exists $table_reach $base]} {
            set reach [lsort -integer -unique [dict get $table_reach $base]]
        }
        puts $listing [format "%03x   %-16s %-6s cases %-12s selectable %s" $base [dict get $entry name] \
            [dict get $entry kind] $cases $reach]
    }
    puts $listing ""
    puts $listing "labels"
    foreach name [lsort [dict keys $labels]] {
        puts $listing [format "%03x   %s" [dict get $labels $name] $name]
    }
    close $listing
}

puts "[file tail $hex_path]: $words words, [dict size $from_source] instructions, [llength $tables] tables"
