# SPEED GRADE 1.0 GHZ
# The core clock runs at 1.0 ns, and the port budgets stay as they are in absolute terms, since
# the cluster crossbar and the network interface keep their own delays in the faster bin.
set core_period 1000.0

# The crossing and reset bound stays under the core period, so that a held word has settled
# before its toggle can be seen in the core domain.
set crossing_bound 900

source constraints/bobolink_qu.sdc
