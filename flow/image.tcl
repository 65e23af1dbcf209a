# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  if {![string match *SRAM* $lef]} {
    read_lef $lef
  }
}
foreach lef [split [expr {[info exists ::env(XTE_IMAGE_LEFS)] ? $::env(XTE_IMAGE_LEFS) : ""}]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(XTE_IMAGE_DEF)

# Draw cells, with the signal wires where XTE_IMAGE_WIRES is set
set wires [expr {[info exists ::env(XTE_IMAGE_WIRES)] ? "true" : "false"}]
save_image -width $::env(XTE_IMAGE_WIDTH) -display_option [list Nets/Signal $wires] \
  -display_option [list Nets/Clock $wires] -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(XTE_IMAGE)
