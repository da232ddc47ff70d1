ECO patches
===========

Release 1.3 adds ``STATUS[1]`` (``draw_ready``) and the revision field of
``ID`` to the release 1.2 layout as a metal-only change. The frozen ``rtl/``
and ``tb/`` stay as they are. ``make eco-sources`` copies them and
``design.json`` into ``build/eco/src``, applies every patch here with
``patch -p1``, and points the copied design description at the copy. The
register behaviour is given in the Mullein-MCS interface, sections "Register
port", "Releases" and "Draw header status".

.. list-table:: Patches
   :header-rows: 1
   :widths: 16 84

   * - Patch
     - Contents
   * - ``rtl.patch``
     - ``desc_input`` gives its draw header flag ``has_draw`` as an output,
       and ``mcs_top`` wires it to a new input of ``csr``. There it is held in
       ``has_draw_held``, a register on the core clock without reset, beside
       ``idle_held``, and read as bit 1 of ``STATUS``. ``ID`` takes revision 1
       in bits 15 to 8. Nothing else in the read path changes, so that the
       layout can add each new term as ``D | (load & term)`` on the read-data
       register.
   * - ``model.patch``
     - The revision value of ``ID``, and the cycle of the beat that last
       completed or dropped the model's draw header, which the bench times
       ``STATUS[1]`` against.
   * - ``bench.patch``
     - ``ID`` is expected as 0x4D430102 wherever it is read, and the revision
       field is checked on its own at power-up. Every idle ``STATUS`` read is
       checked against the model's draw header state. The ``registers`` run
       reads ``STATUS`` while a draw header completes, while a short one and
       a lone second beat are dropped, in steps shorter than a core cycle, and
       checks the two-cycle delay on both sides of the change. It also reads
       ``ID`` and ``STATUS`` right after other registers whose bits 1 and 8
       differ. The ``resets`` run checks ``STATUS[1]`` and ``ID`` in the first
       cycle after a core reset in traffic, a register reset and both
       together. With ``+keep_going`` a run reports every register check that
       fails before it ends in ``BENCH FAIL``.

.. table:: Make targets

   ==================  ======================================================
   Target              Result
   ==================  ======================================================
   ``eco-sources``     Patched copy in ``build/eco/src``
   ``eco-synth``       Synthesized patched RTL, ``build/eco/synth/mcs_top.v``
   ``eco-bench``       Sign-off of the design and bench, ``signoff/mcs-eco.toml``
   ``test-eco-bench``  The patched bench must fail on the unpatched RTL and on
                       the patched RTL with the ``STATUS[1]`` holding register
                       tied high, with the messages of its new checks
   ==================  ======================================================
