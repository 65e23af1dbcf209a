# Mode reports

# Report setup and hold in the func and shift modes
# The constraints are read again in each mode, so this comes after the checkpoint is written.
proc report_modes {stage report_dir} {
  foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $::env(XTE_SDC)
    report_stage ${stage}_$mode $report_dir/$mode
  }
  unset ::env(SIGNOFF_MODE)
}
