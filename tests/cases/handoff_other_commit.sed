# Route-table abstract from another commit
# File: flow/ipt_rtab/abstract/commit
# Names commit c8dbd12, the route table's L-24 build, whose flow differs from today's, so the hand-off
# must refuse the route table's abstract beside views of the current commit.
s/^commit\t.*/commit\tc8dbd125d31c33a7c09d47c178aacd2df30c3299/
