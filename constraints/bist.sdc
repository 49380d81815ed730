# Memory BIST mode

# Time the March C- paths with the functional constraints, because the BIST
# engine runs on the core clock with the test pins at their functional values
source [file dirname [info script]]/func.sdc
