# A bad input for the flat timing check: the partition's port budgets with
# every group at half the period less half the setup uncertainty, as the
# budgets stood at the RTL freeze. The top's update broadcast takes more
# than that at SS, so make flat-timing-demo expects the check to fail. The
# check reads the base grade's table, port_budgets_base, since the demo runs
# without LPM_GRADE.

set port_budgets_base {
    lookup   {426.9 426.9 0.0}
    update   {426.9 426.9 0.0}
    reset    {426.9 426.9 0.0}
    scan_en  {426.9 426.9 0.0}
    scan_in  {426.9 426.9 0.0}
    index    {426.9 426.9 0.0}
    flags    {426.9 426.9 0.0}
    scan_out {426.9 426.9 0.0}
}
