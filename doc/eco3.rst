=============================
krill-ofe ECO 3 Specification
=============================

1 Change
========

ECO 3 makes release 1.4 from release 1.3. It mends the memory BIST controller, so that a request made while an
earlier test still runs is refused, and raises the revision byte of ``ID`` to 0x03. The sign-off configuration of
release 1.4 also measures power, static drop and supply current at the peak load that the requirements name, the
sustained workload's finest-level sweeps. No port, pin, clock, mode, memory or timing budget changes. The change is
made on release 1.3's routed database, and the RTL and scripts of releases 1.1 to 1.3 stay as released, so that
``make`` still rebuilds and signs off every release from the same checkout.

The RTL change is the patch ``eco/eco3/rtl.patch`` and the bench change ``eco/eco3/tb.patch``. ``make eco3-src``
applies ECO 1's patches and then these to a copy in ``build/eco3``, never to the checkout. The changes are listed
below.

.. table:: RTL change

   =================  ==========================================================================================
   Unit               Change
   =================  ==========================================================================================
   ``ofe_mbist``      every rising run that starts no test is refused, in any state; a register ``abandoned``
                      records that run fell after the start, and such a test sets neither done nor the result
                      when it ends or is aborted; a register ``test_group``, loaded only at the start, selects the
                      running test's macros and address range, so that ``tested_group`` reports the last request
   ``ofe_regs``       ``IDENTITY`` is 0x4B4F4603
   =================  ==========================================================================================

2 Controller
============

In release 1.3 a rising run was refused only while the sequencer was idle. A rising run during a test, after
``trst_n`` or after the tester updated run to 0, only pulsed ``ERRORS.MBIST_REFUSED``. When the earlier test ended,
run was 1 again, so done was set with the earlier test's fail bits and group, and a tester that reset the TAP or
gave up polling and tested again took the earlier test's pass as its own. The outcomes are listed below.

.. table:: A request while a test runs

   ======================================  ==============================  ==============================
   Event                                   Release 1.3                     Release 1.4
   ======================================  ==============================  ==============================
   rising run during check, enter, march   ``ERRORS.MBIST_REFUSED`` set,   refused: ``MBIST_REFUSED`` set,
   or leave                                done stays 0                    done 1, refused 1, requested
                                                                           group, fail bits clear
   end of the earlier test                 done 1, refused 0, the earlier  nothing changes
                                           test's group and fail bits
   abort of the earlier test in the check  done 1, refused 1               nothing changes but
   state                                                                   ``MBIST_REFUSED``
   run falls in the cycle the test ends    done stays 0, fail bits taken   done stays 0, nothing taken
   ======================================  ==============================  ==============================

The result registers change only on a start, a refusal, or the end or abort of a test whose run bit stayed high,
and done rises in the same cycle, so the TCK domain's copy on the rising edge of the synchronized done still takes a
settled result. Every new or changed register changes only in a cycle in which the controller's clock enable is
high: ``abandoned`` sets while run is low just after it fell or while the controller is busy, and clears on a start,
and ``test_group`` and the result registers load on a start or a refusal, both of which follow a change of run.
