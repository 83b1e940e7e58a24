DRC and LVS of the first routed layout
======================================

The GDS of the first routed layout (commit 12b1c96, recorded under
"First routed layout") went through sign-off's ``drc`` and ``lvs`` checks.
Both passed. They ran side by side and took about ten minutes together.

=============  ======  =====================================================
check          result  items
=============  ======  =====================================================
drc            pass    590 rules of the kit's deck, 0 markers; the GDS holds
                       every wire and cell of the database
lvs            pass    0 opens, 0 shorts, every port labelled, 0 faults at
                       the memories' edges
=============  ======  =====================================================

Copying the top's pin shapes onto drawn metal in the stream left no pin
short of its wire, and the plain fill cells gave no Metal1 spacing fault.

Not checked
-----------

The kit's extra rules were not run, because ``[decks] extra_rules`` is false
for a design of over 10,000 cells, and density was not checked. The memories
are the kit's black boxes, so only their pins and the metal at their edges
were compared. The stricter antenna deck of the kit was not run.
