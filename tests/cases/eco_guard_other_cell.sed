# Bad input for the ECO stage's Vt-variant guard (flow/eco.tcl), run by make check-eco-cases on the
# flow's routed database: the repair window is always entered, and inside it one hold cell
# (HB4xp67) is swapped for a BUFx4, a cell of the same outline but other pin shapes, as the
# resizer did on backend-4i. The stage must stop with FLW-0082. The setup repair marks the hold
# cells dont_touch, so the case lifts that mark before its swap.
s/^if {\$pre_setup < 0 || .*} {$/if {1} {/
/^  attach_wires \$detached$/i\
  foreach inst [$block getInsts] {\
    if {[string match HB4xp67_ASAP7_75t_* [[$inst getMaster] getName]]} {\
      $inst setDoNotTouch 0\
      $inst swapMaster [$db findMaster BUFx4_ASAP7_75t_R]\
      break\
    }\
  }
