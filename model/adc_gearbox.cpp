// ADC gearbox, frame aligner and fill check

#include "adc_gearbox.h"

#include <algorithm>

namespace flowmon {

uint64_t AdcSlot::packed() const {
    uint64_t word = frame_error ? (uint64_t(1) << 56) : 0;
    for (int c = 0; c < kAdcChannels; ++c)
        word |= uint64_t(sample[c] & 0x3fff) << (14 * c);
    return word;
}

AdcSlot AdcSlot::unpack(uint64_t word) {
    AdcSlot slot;
    slot.frame_error = (word >> 56) & 1;
    for (int c = 0; c < kAdcChannels; ++c)
        slot.sample[c] = (word >> (14 * c)) & 0x3fff;
    return slot;
}

uint16_t AdcSlot::probe_word(int channel, bool slip) const {
    return uint16_t((slip ? 0x8000 : 0) | (frame_error ? 0x4000 : 0) | (sample[channel] & 0x3fff));
}

AdcAligner::AdcAligner() { reset_control(); }

void AdcAligner::reset_control() {
    depth_ = 0;
    stage1_valid_ = false;
    stage2_valid_ = false;
    held_valid_ = false;
    stage1_marker_ = false;
    stage2_marker_ = false;
    out_valid_ = false;
    out_slip_ = false;
    rebase_valid_ = false;
    rebase_shift_ = 0;
    locked_ = false;
    aligned_once_ = false;
    candidate_ = 0;
    run_ = 0;
    bad_run_ = 0;
    settle_ = 0;
    accepted_offset_ = 0;
    active_target_ = kAdcTargetAfterReset;
    word_target_ = kAdcTargetAfterReset;
    loss_count_ = 0;
    training_count_ = 0;
}

int AdcAligner::rebase_shift(int candidate, int target) {
    int shift = candidate - target;
    if (shift > 3)
        shift -= 7;
    if (shift < -3)
        shift += 7;
    return shift;
}

static uint8_t word_at(uint16_t window, int offset) {
    return (window >> (7 - offset)) & 0x7f;
}

AdcAlignerOutput AdcAligner::clock(const AdcCapture &capture, int target_offset,
                                   bool retrain_request, bool reset_active) {
    // asynchronous assertion has already cleared the control state
    if (reset_active)
        reset_control();

    const bool emit = depth_ >= kAdcWindowBits;
    const bool marker = emit && depth_ == kAdcWindowBits;

    // data path registers
    std::array<uint32_t, kAdcLanes> history_next;
    for (int l = 0; l < kAdcLanes; ++l)
        history_next[l] = ((history_[l] << 4) | (capture.nibble[l] & 0xf)) & ((1u << kAdcHistoryBits) - 1);

    // stage 1: frame window and data words at the target offset
    uint16_t frame_window_next = frame_window_;
    std::array<uint8_t, kAdcLanes - 1> lane_word_next = lane_word_;
    if (emit) {
        frame_window_next = (history_[kAdcFrameLane] >> (depth_ - kAdcWindowBits)) & 0x3fff;
        for (int l = 0; l < kAdcLanes - 1; ++l)
            lane_word_next[l] = (history_[l] >> (depth_ - 7 - word_target_)) & 0x7f;
    }

    // stage 2: words held, frame check
    std::array<uint8_t, kAdcLanes - 1> word_next = word_;
    uint8_t match_next = match_;
    bool frame_ok_next = frame_ok_;
    if (stage1_valid_) {
        word_next = lane_word_;
        match_next = 0;
        for (int o = 0; o < 8; ++o)
            if (word_at(frame_window_, o) == kAdcFramePattern)
                match_next |= uint8_t(1u << o);
        frame_ok_next = word_at(frame_window_, active_target_) == kAdcFramePattern;
    }

    // a slot leaves when the next arrives, flagged by either frame word
    AdcSlot slot_next = out_slot_;
    AdcSlot held_next = held_slot_;
    bool held_ok_next = held_ok_;
    bool held_marker_next = held_marker_;
    bool out_marker_next = out_marker_;
    if (stage2_valid_) {
        held_marker_next = stage2_marker_;
        out_marker_next = held_marker_;
        slot_next = held_slot_;
        slot_next.frame_error = !(held_ok_ && frame_ok_);
        for (int c = 0; c < kAdcChannels; ++c)
            held_next.sample[c] = uint16_t((word_[2 * c] << 7) | word_[2 * c + 1]);
        held_ok_next = frame_ok_;
    }

    // control registers
    int depth_next = depth_ + 4 - (emit ? 7 : 0) - (rebase_valid_ ? rebase_shift_ : 0);
    bool out_valid_next = stage2_valid_ && held_valid_ && aligned_once_;
    bool held_valid_next = held_valid_ || stage2_valid_;
    bool slip_next = false;
    bool rebase_valid_next = false;
    int rebase_shift_next = rebase_shift_;
    bool locked_next = locked_;
    bool aligned_once_next = aligned_once_;
    int candidate_next = candidate_;
    int run_next = run_;
    int bad_run_next = bad_run_;
    int settle_next = settle_;
    int accepted_next = accepted_offset_;
    int target_next = active_target_;
    uint8_t loss_next = loss_count_;
    uint8_t training_next = training_count_;

    const bool restart_search = retrain_request || (locked_ && target_offset != active_target_);

    if (restart_search) {
        locked_next = false;
        run_next = 0;
        bad_run_next = 0;
        settle_next = 0;
    } else if (stage2_valid_ && settle_ != 0) {
        settle_next = settle_ - 1;
        if (settle_ == 1)
            aligned_once_next = true;
    } else if (stage2_valid_ && locked_) {
        if (frame_ok_) {
            bad_run_next = 0;
        } else if (bad_run_ == kAdcLossSlots - 1) {
            locked_next = false;
            bad_run_next = 0;
            run_next = 0;
            loss_next = uint8_t(loss_count_ + 1);
        } else {
            bad_run_next = bad_run_ + 1;
        }
    } else if (stage2_valid_) {
        int lowest = -1;
        for (int o = 0; o < 8; ++o)
            if ((match_ >> o) & 1) {
                lowest = o;
                break;
            }
        if (lowest < 0) {
            run_next = 0;
        } else if (run_ != 0 && lowest == candidate_) {
            run_next = run_ + 1;
            if (run_ == kAdcAcceptSlots - 1) {
                const int shift = rebase_shift(candidate_, target_offset);
                locked_next = true;
                bad_run_next = 0;
                run_next = 0;
                settle_next = kAdcSettleSlots;
                accepted_next = candidate_;
                target_next = target_offset;
                training_next = uint8_t(training_count_ + 1);
                rebase_valid_next = shift != 0;
                rebase_shift_next = shift;
                slip_next = aligned_once_ && (shift != 0 || target_offset != active_target_);
            }
        } else {
            candidate_next = lowest;
            run_next = 1;
        }
    }

    // clock edge
    history_ = history_next;
    frame_window_ = frame_window_next;
    lane_word_ = lane_word_next;
    word_ = word_next;
    match_ = match_next;
    frame_ok_ = frame_ok_next;
    out_slot_ = slot_next;
    held_slot_ = held_next;
    held_ok_ = held_ok_next;
    held_marker_ = held_marker_next;
    out_marker_ = out_marker_next;

    if (reset_active) {
        reset_control();
        stage1_valid_ = false;
    } else {
        depth_ = depth_next;
        stage2_valid_ = stage1_valid_;
        stage1_valid_ = emit;
        stage2_marker_ = stage1_marker_;
        stage1_marker_ = marker;
        out_valid_ = out_valid_next;
        held_valid_ = held_valid_next;
        out_slip_ = slip_next;
        rebase_valid_ = rebase_valid_next;
        rebase_shift_ = rebase_shift_next;
        locked_ = locked_next;
        aligned_once_ = aligned_once_next;
        candidate_ = candidate_next;
        run_ = run_next;
        bad_run_ = bad_run_next;
        settle_ = settle_next;
        accepted_offset_ = accepted_next;
        word_target_ = active_target_;
        active_target_ = target_next;
        loss_count_ = loss_next;
        training_count_ = training_next;
    }

    AdcAlignerOutput out;
    out.slot_valid = out_valid_;
    out.slot = out_slot_;
    out.marker = out_marker_;
    out.slip = out_slip_;
    return out;
}

// Update the first written window for the next cycle
void AdcFillCheck::track_first(bool reading) {
    if (levels_[0] == 0) {
        first_taken_ = false;
    } else if (!reading && !first_taken_ && levels_[3] != 0) {
        first_taken_ = true;
        first_sum_ = sum_;
        window_gap_ = 1;
    } else if (first_taken_ && window_gap_ != kAdcWindowGapLimit) {
        ++window_gap_;
    }
}

void AdcFillCheck::fill(int level) {
    levels_ = {level, levels_[0], levels_[1], levels_[2]};
    sum_ = levels_[0] + levels_[1] + levels_[2] + levels_[3];
    track_first(false);
}

void AdcFillCheck::start() {
    sum_slip_ = false;
    reference_ = 0;
    cycles_ = 0;
    armed_ = false;
    window_count_ = 0;
}

bool AdcFillCheck::clock(int level) {
    levels_ = {level, levels_[0], levels_[1], levels_[2]};
    sum_ = levels_[0] + levels_[1] + levels_[2] + levels_[3];
    sum_slip_ = false;
    start_slip_ = false;
    const bool level_slip = level == 0 || level >= kAdcNearFullLevel;

    // take the reference from the levels up to the start, arm on reading levels
    if (!armed_) {
        ++cycles_;
        if (cycles_ == kAdcReferenceCycle) {
            const int growth = sum_ - first_sum_ - 4 * window_gap_;
            start_slip_ = !first_taken_ || window_gap_ == kAdcWindowGapLimit ||
                          growth >= kAdcStartThreshold || growth <= -kAdcStartThreshold;
            reference_ = sum_ + kAdcReadSumOffset;
        }
        if (cycles_ == kAdcArmCycle) {
            armed_ = true;
            window_count_ = 0;
            window_min_ = sum_;
            window_max_ = sum_;
        }
        track_first(true);
        return level_slip || start_slip_;
    }

    track_first(true);
    const int deviation = sum_ - reference_;
    sum_slip_ = deviation >= kAdcSlipThreshold || deviation <= -kAdcSlipThreshold;

    // follow slow drift by one count per window
    window_min_ = std::min(window_min_, sum_);
    window_max_ = std::max(window_max_, sum_);
    if (++window_count_ == kAdcTrackWindow) {
        if (window_min_ > reference_)
            ++reference_;
        else if (window_max_ < reference_)
            --reference_;
        window_count_ = 0;
        window_min_ = sum_;
        window_max_ = sum_;
    }
    return sum_slip_ || level_slip;
}

}  // namespace flowmon
