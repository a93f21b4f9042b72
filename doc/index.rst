.. ============================================================================
.. index.rst: contents of the isiro-vse documents
.. ============================================================================

===================
isiro-vse documents
===================

isiro-vse is the SQ8 graph-search scoring engine of a near-memory vector
search accelerator, delivered as one ASAP7 hard macro that owns one
LPDDR5X-8533 x32 channel. It is described by the documents below.

=================================================== ===============================================================
Document                                            Contents
=================================================== ===============================================================
`Specification <specification.rst>`_                design, clocks and modes, units, score pipeline, floorplan and
                                                    targets
`Interface specification <interface.rst>`_          ports, formats, register ring, operation and resets, binding
                                                    for verification
`Integration notes <integration.rst>`_              placement, memory controller, ring, clocks, power and
                                                    hand-off views for the chip
`Design review <design_review.rst>`_                faults found in the plan, their fixes and the tests that
                                                    cover them
`Verification <verification.rst>`_                  model, cases, testbench runs, mutants and known gaps
`Release notes <release_notes.rst>`_                releases, their builds, sign-off runs, measured results
                                                    and open items
=================================================== ===============================================================
