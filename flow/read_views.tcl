# Kit and macro views for every stage

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
