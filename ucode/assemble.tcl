if {[llength $argv] < 2 || [llength $argv] > 3} {
    puts stderr "usage: tclsh assemble.tcl SOURCE.uc OUTPUT.hex ?LISTING?"
    exit 2
}
lassign $argv source_path hex_path listing_path

set store_words 1024
set table_words 16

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

# Mnemonic suffixes and the bits they set
set suffixes [dict create dirwr {claim 1} send {end 1 count 2}]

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

proc place {address line mnemonic operands kind} {
    global records owner_line store_words from_source table case_index
    if {$address < 0 || $address >= $store_words} {
        error_at $line "address [format 0x%03x $address] outside the microcode store"
        return
    }
    if {[dict exists $owner_line $address]} {
        error_at $line "address [format 0x%03x $address] already holds the instruction of line [dict get $owner_line $address]"
        return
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
}

proc close_table {} {
    global table tables pc case_index owner_line
    if {$table eq {}} {
        return
    }
    set base [dict get $table base]
    set size [dict get $table size]
    if {[dict get $table others] ne {}} {
        lassign [dict get $table others] line text
        for {set address $base} {$address < $base + $size} {incr address} {
            if {![dict exists $owner_line $address]} {
                lassign [split_instruction $text] mnemonic operands
                place $address $line $mnemonic $operands table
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
                    } else {
                        set index [in_range [evaluate $argument {}] 0 [expr {[dict get $table size] - 1}] "table index"]
                    }
                    if {[dict exists [dict get $table cases] $index]} {
                        error "index $index already has a case"
                    }
                    dict set table cases $index $line
                    set case_index $index
                    set pc [expr {[dict get $table base] + $index}]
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
    place $pc $line $mnemonic $operands source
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

proc encode {mnemonic operands} {
    global opcodes suffixes messages specials flag_names wait_names line_users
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
    set allowed [dict create extract {pos len} insert {pos len} index {pos len} dirwr {fail} \
        lbwr {mask} send {fail} end {fail}]
    foreach key [dict keys $keywords] {
        if {![dict exists $allowed $form] || $key ni [dict get $allowed $form]} {
            error "$mnemonic takes no '$key='"
        }
    }
    set counts [dict create none 0 alu 3 shift 3 extract 2 insert 3 unary 2 compare 3 bit 3 \
        jump 1 index 2 special 2 dirrd 2 dirwr 3 lbrd 2 lbwr 2 source 1 send 3 clrf 1 ack 1 wait 2 end 0]
    if {[llength $positional] != [dict get $counts $form]} {
        error "$mnemonic takes [dict get $counts $form] operands, found [llength $positional]"
    }
    lassign $positional first second third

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
        }
        dirwr {
            set rd [register $first]
            set ra [address_register $second $mnemonic]
            set rb [second_register $third]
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
        }
        send {
            set aux [evaluate $first [list $messages]]
            if {$aux < 8 || $aux > 13} {
                error "message type $aux is not sent by the home"
            }
            set ra [address_register $second $mnemonic]
            set pos $flags
            if {[is_register $third]} {
                set rb [second_register $third]
            } elseif {$flags & 1} {
                error "$mnemonic takes its node from a register"
            } else {
                set b_imm 1
                set imm [immediate $third 0 63 "node"]
            }
            if {$flags & 1} {
                set imm [target [dict get $keywords fail]]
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
    return [list $word $form $aux $imm $needs_fail $len]
}

# Reply indices {DATA, RACE, WB, MEM} at which a wait with this condition can wake.
proc reachable {condition} {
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
        lappend indices $index
    }
    return $indices
}

set image [dict create]
set waits {}
set branches {}
set indexed {}
foreach record $records {
    lassign $record address line mnemonic operands kind case
    if {[catch {encode $mnemonic $operands} result]} {
        error_at $line $result
        continue
    }
    lassign $result word form aux imm needs_fail len
    dict set image $address $word
    if {$form eq "wait"} {
        lappend waits [list $address $line $aux $imm]
    } elseif {$form eq "index"} {
        lappend indexed [list $line $imm [expr {1 << ($len + 1)}]]
    } elseif {$form in {compare bit jump} || $needs_fail} {
        lappend branches [list $line $imm]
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
foreach entry $tables {
    if {[dict get $entry kind] eq "jump"} {
        dict set jump_tables [dict get $entry base] $entry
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

set table_reach [dict create]
foreach wait $waits {
    lassign $wait address line condition base
    if {$base % $table_words != 0} {
        error_at $line "resume base [format 0x%03x $base] is not aligned to $table_words"
        continue
    }
    foreach index [reachable $condition] {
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
        if {[dict get $entry kind] eq "jump"} {
            set reach "by jidx, [dict get $entry size] entries"
        } elseif {[dict exists $table_reach $base]} {
            set reach [lsort -integer -unique [dict get $table_reach $base]]
        }
        puts $listing [format "%03x   %-16s %-6s cases %-12s selectable %s" $base [dict get $entry name] \
            [dict get $entry kind] [lsort -integer [dict keys [dict get $entry cases]]] $reach]
    }
    puts $listing ""
    puts $listing "labels"
    foreach name [lsort [dict keys $labels]] {
        puts $listing [format "%03x   %s" [dict get $labels $name] $name]
    }
    close $listing
}

puts "[file tail $hex_path]: $words words, [dict size $from_source] instructions, [llength $tables] tables"
