# A database bad input: the edit script FAULT is run on DATABASE, which is
# written back in place, so that an own check reads the damaged copy.
read_db $::env(DATABASE)
source $::env(FAULT)
write_db $::env(DATABASE)
