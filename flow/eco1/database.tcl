# ECO 1: the spliced DEF as a database for the final stage
source flow/common/libraries.tcl
set build $::env(BUILD)
read_technology
read_lef $::env(SLICE_VIEWS)/fre_slice.lef
read_def $build/3_splice.def
write_db $build/3_splice.odb
