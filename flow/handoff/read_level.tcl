# A routed level with its libraries, for the hand-off sessions

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
set_thread_count $::env(THREADS)
read_db $::env(HANDOFF_DATABASE)
