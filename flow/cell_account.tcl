# INSTANCES OF ONE STAGE DATABASE
read_db $::env(ACCOUNT_DB)
set insts [[ord::get_db_block] getInsts]
if {![llength $insts]} { error "cell_account: $::env(ACCOUNT_DB) holds no instances" }

set channel [open $::env(ACCOUNT_TSV).part w]
foreach inst $insts {
    set master [$inst getMaster]
    puts $channel [join [list [$inst getName] [$master getName] [$master getType]] \t]
}
close $channel
file rename -force $::env(ACCOUNT_TSV).part $::env(ACCOUNT_TSV)
puts "cell_account: [llength $insts] instances of $::env(ACCOUNT_DB)"
