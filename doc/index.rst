.. ===========================================================================
.. index.rst: documents of the sketch engine
.. ===========================================================================

======================
Kohuhu-RSE Documents
======================

Kohuhu-RSE is the similar-chunk sketch engine of a dedup and delta-compression
controller, implemented on ASAP7 at 1.05 GHz and 1.10 GHz. Its documents are
listed below.

=================================================  =====================================================================
Document                                           Content
=================================================  =====================================================================
`Kohuhu-RSE Specification <specification.rst>`_    Design, pipeline, clocks, floorplan, power and budgets
`Kohuhu-RSE Interface <interface.rst>`_            Ports, protocols, function, registers, resets and concurrent requests
`Partition Port Budgets <budgets.rst>`_            Derivation of the partition's port budgets and their revision record
`Kohuhu-RSE Integration Notes <integration.rst>`_  Hand-off views, placement, hook-up and scan chains
`Kohuhu-RSE Hand-off Views <handoff.rst>`_         Views of both levels, the targets that build them and their checks
`Kohuhu-RSE Design Review <design_review.rst>`_    Findings of the architecture review, fixes and covering runs
`Kohuhu-RSE Release 1.5 <release.rst>`_            Release commit, register port mend, sign-off verdicts, listed misses and what was not run
`Kohuhu-RSE Release 1.4 <release_1_4.rst>`_        Release commit, clock margin, sign-off verdicts, listed misses and what was not run
`Kohuhu-RSE Release 1.3 <release_1_3.rst>`_        The functional ECO's release: commit, ECO footprint, sign-off verdicts and listed misses
`Kohuhu-RSE Release 1.2 <release_1_2.rst>`_        The frozen design's release: commit, sign-off verdicts and listed misses
=================================================  =====================================================================
