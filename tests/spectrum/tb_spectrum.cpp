#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vtb_spectrum.h"
#include "verilated.h"

namespace {

struct Job {
  int mode = 0;
  int span = 0;
  int avg_log2 = 0;
  int valid_permille = 1000;
  int abort_cycles = 0;    // -1 cuts the job short in the cycle of its first frame end
  std::vector<std::pair<int, int>> samples;
  std::map<int, uint64_t> band;
  int peak = -1;
  std::vector<std::pair<int, int>> spectrum;
};

bool read_case(const char* path, std::vector<Job>& jobs) {
  std::ifstream in(path);
  std::string word;
  int count = 0;
  if (!(in >> word >> count) || word != "jobs") {
    return false;
  }
  for (int j = 0; j < count; j++) {
    Job job;
    int samples = 0;
    if (!(in >> word >> job.mode >> job.span >> job.avg_log2 >> job.valid_permille >> job.abort_cycles >> samples) || word != "job") {
      return false;
    }
    job.samples.resize(samples);
    for (auto& s : job.samples) {
      in >> s.first >> s.second;
    }
    int words = 0;
    in >> word >> words;
    for (int w = 0; w < words; w++) {
      int addr = 0;
      std::string value;
      in >> addr >> value;
      job.band[addr] = std::stoull(value, nullptr, 16);
    }
    in >> word >> job.peak;
    int bins = 0;
    in >> word >> bins;
    job.spectrum.resize(bins);
    for (auto& s : job.spectrum) {
      in >> s.first >> s.second;
    }
    if (!in) {
      return false;
    }
    jobs.push_back(job);
  }
  return true;
}

}  // namespace

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  const char* case_path = nullptr;
  std::string result_path;
  int grant_permille = 1000;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg.rfind("+grant=", 0) == 0) {
      grant_permille = std::atoi(arg.c_str() + 7);
    } else if (arg.rfind("+result=", 0) == 0) {
      result_path = arg.substr(8);
    } else if (arg[0] != '+') {
      case_path = argv[i];
    }
  }
  std::vector<Job> jobs;
  if (case_path == nullptr || !read_case(case_path, jobs)) {
    std::printf("FAIL cannot read case file\n");
    return 2;
  }

  std::ofstream result;
  if (!result_path.empty()) {
    result.open(result_path);
    if (!result) {
      std::printf("FAIL cannot write %s\n", result_path.c_str());
      return 2;
    }
  }

  auto top = std::make_unique<Vtb_spectrum>(context.get());
  std::mt19937 rng(7);
  uint64_t cycle = 0;

  auto tick = [&]() {
    top->clk = 0;
    top->eval();
    top->clk = 1;
    top->eval();
    cycle++;
  };

  // RESET
  top->rst_n = 0;
  top->in_valid = 0;
  top->settled = 0;
  top->ref_valid = 0;
  top->spec_start = 0;
  top->band_st_gnt = 0;
  for (int i = 0; i < 5; i++) {
    tick();
  }
  top->rst_n = 1;
  for (int i = 0; i < 5; i++) {
    tick();
  }

  int errors = 0;
  std::map<int, uint64_t> frame_cycles_max;    // by valid rate

  for (size_t j = 0; j < jobs.size(); j++) {
    const Job& job = jobs[j];
    const bool refine = job.mode != 0;

    // START
    top->spec_mode = job.mode;
    top->spec_span = job.span;
    top->spec_avg_log2 = job.avg_log2;
    top->spec_start = 1;
    tick();
    top->spec_start = 0;
    const uint64_t start_cycle = cycle;

    // The first job holds settled low for a while with samples present, which the window must ignore
    const uint64_t unsettled_until = (j == 0 && !refine) ? start_cycle + 300 : 0;

    // The refinement feed follows win_take. The spectrum feed plays the job's stream by span sample
    // index, whether or not the window takes the sample.
    bool taking = false;
    size_t taken = 0;
    size_t frame_taken = 0;
    uint64_t stream_index = 0;
    bool ready = !refine;
    bool ready_seen_sample = false;
    uint64_t ready_index = 0;
    bool in_frame = false;
    size_t frame_accepts = 0;
    std::vector<uint64_t> starts;
    std::map<int, uint64_t> band_written;
    std::vector<uint64_t> ticks;
    std::vector<std::pair<int, int>> spectrum(1024);
    int spectrum_pairs = 0;
    bool done = false;
    const uint64_t timeout = start_cycle + (job.abort_cycles > 0 ? job.abort_cycles : 400000);
    const bool abort_at_frame_end = job.abort_cycles < 0;
    bool frame_end_seen = false;

    while (!done && cycle < timeout) {
      const bool valid = (rng() % 1000) < static_cast<unsigned>(job.valid_permille);
      const bool settled = cycle >= unsettled_until;
      int re = static_cast<int>(rng() % 4096) - 2048;
      int im = static_cast<int>(rng() % 4096) - 2048;
      const bool stream_sample = !refine && valid && settled;
      if (refine && taking && valid) {
        if (taken >= job.samples.size()) {
          std::printf("FAIL job %zu: window takes more samples than the job holds\n", j);
          errors++;
          break;
        }
        re = job.samples[taken].first;
        im = job.samples[taken].second;
        taken++;
        frame_taken++;
        if (frame_taken == 1024) {
          taking = false;
        }
      }
      if (stream_sample) {
        const auto& sample = job.samples[stream_index % job.samples.size()];
        re = sample.first;
        im = sample.second;
        if (ready && !ready_seen_sample) {
          ready_seen_sample = true;
          ready_index = stream_index;
        }
      }
      if (refine) {
        top->in_valid = 0;
        top->settled = 1;
        top->ref_valid = valid;
        top->ref_i = static_cast<uint16_t>(re);
        top->ref_q = static_cast<uint16_t>(im);
      } else {
        top->ref_valid = 0;
        top->in_valid = valid;
        top->settled = settled;
        top->in_i = static_cast<uint16_t>(re) & 0xFFF;
        top->in_q = static_cast<uint16_t>(im) & 0xFFF;
      }
      top->eval();

      // The next start then falls in the frame-end cycle, which must not leak a tick into the next job
      if (abort_at_frame_end && top->frame_end) {
        frame_end_seen = true;
        break;
      }

      // ALIGNMENT CHECK
      // A frame must begin at the first multiple of 512 at or after the first sample that follows
      // win_take, and then take every stream sample until it holds 1,024.
      if (!refine) {
        if (top->window_accept && !stream_sample) {
          std::printf("FAIL job %zu: window takes a cycle without a settled sample\n", j);
          errors++;
        }
        if (top->window_first) {
          const uint64_t expected = (ready_index + 511) / 512 * 512;
          if (!ready || !ready_seen_sample || stream_index != expected) {
            std::printf("FAIL job %zu: frame %zu starts at span sample %llu, expected %llu\n", j, starts.size(),
                        static_cast<unsigned long long>(stream_index), static_cast<unsigned long long>(expected));
            errors++;
          }
          starts.push_back(stream_index);
          in_frame = true;
          frame_accepts = 0;
          ready = false;
        }
        if (in_frame) {
          if (stream_sample && !top->window_accept) {
            std::printf("FAIL job %zu: span sample %llu dropped inside a frame\n", j,
                        static_cast<unsigned long long>(stream_index));
            errors++;
          }
          if (top->window_accept && ++frame_accepts == 1024) {
            in_frame = false;
          }
        }
      }
      if (stream_sample) {
        stream_index++;
      }
      if (top->win_take) {
        taking = true;
        frame_taken = 0;
        if (!ready && !in_frame) {
          ready = true;
          ready_seen_sample = false;
        }
      }

      // band client: grant is combinational from the request
      const bool grant = top->band_st_req && (rng() % 1000) < static_cast<unsigned>(grant_permille);
      top->band_st_gnt = grant;
      if (grant) {
        if (band_written.count(top->band_st_addr) != 0) {
          std::printf("FAIL job %zu: band word %d written twice\n", j, top->band_st_addr);
          errors++;
        }
        band_written[top->band_st_addr] = top->band_st_wdata;
      }
      if (top->fft_valid && refine) {
        spectrum[top->fft_bin] = {static_cast<int16_t>(top->fft_re0), static_cast<int16_t>(top->fft_im0)};
        spectrum[top->fft_bin + 512] = {static_cast<int16_t>(top->fft_re1), static_cast<int16_t>(top->fft_im1)};
        spectrum_pairs++;
      }
      if (top->spec_frame_tick) {
        ticks.push_back(cycle);
      }
      if (top->spec_done) {
        done = true;
      }
      tick();
    }

    if (abort_at_frame_end) {
      if (!frame_end_seen) {
        std::printf("FAIL job %zu: no frame end to cut at\n", j);
        errors++;
      }
      std::printf("job %zu mode %d span %d cut short at its first frame end, %llu cycles after the start\n", j,
                  job.mode, job.span, static_cast<unsigned long long>(cycle - start_cycle));
      continue;
    }
    if (job.abort_cycles > 0) {
      if (done) {
        std::printf("FAIL job %zu: done before the abort\n", j);
        errors++;
      }
      std::printf("job %zu mode %d span %d cut short after %d cycles with %zu band words written\n", j, job.mode,
                  job.span, job.abort_cycles, band_written.size());
      continue;
    }
    if (!done) {
      std::printf("FAIL job %zu: no spec_done within the timeout\n", j);
      errors++;
      continue;
    }

    // COMPARE
    if (refine && taken != job.samples.size()) {
      std::printf("FAIL job %zu: %zu samples taken, %zu expected\n", j, taken, job.samples.size());
      errors++;
    }
    int mismatches = 0;
    for (const auto& [addr, value] : job.band) {
      auto found = band_written.find(addr);
      if (found == band_written.end()) {
        if (mismatches++ < 5) {
          std::printf("FAIL job %zu: band word %d not written\n", j, addr);
        }
      } else if (found->second != value) {
        if (mismatches++ < 5) {
          std::printf("FAIL job %zu: band word %d is %016llx, expected %016llx\n", j, addr,
                      static_cast<unsigned long long>(found->second), static_cast<unsigned long long>(value));
        }
      }
    }
    const size_t words_expected = refine ? 0 : 64;
    if (band_written.size() != words_expected) {
      std::printf("FAIL job %zu: %zu band words written, %zu expected\n", j, band_written.size(), words_expected);
      mismatches++;
    }
    errors += mismatches;
    if (job.peak >= 0 && static_cast<int>(top->spec_peak_bin) != job.peak) {
      std::printf("FAIL job %zu: peak bin %d, expected %d\n", j, top->spec_peak_bin, job.peak);
      errors++;
    }
    if (!job.spectrum.empty()) {
      int bad = 0;
      for (size_t k = 0; k < job.spectrum.size(); k++) {
        if (spectrum[k] != job.spectrum[k] && bad++ < 5) {
          std::printf("FAIL job %zu: FFT bin %zu is (%d, %d), expected (%d, %d)\n", j, k, spectrum[k].first,
                      spectrum[k].second, job.spectrum[k].first, job.spectrum[k].second);
        }
      }
      // An x^8 job is four frames, and the last one is kept
      const int pairs_expected = static_cast<int>(job.samples.size() / 1024) * 512;
      if (spectrum_pairs != pairs_expected) {
        std::printf("FAIL job %zu: %d FFT output pairs, expected %d\n", j, spectrum_pairs, pairs_expected);
        bad++;
      }
      errors += bad;
    }
    const size_t frames = refine ? 0 : (1u << (job.avg_log2 > 4 ? 4 : job.avg_log2));
    if (ticks.size() != frames) {
      std::printf("FAIL job %zu: %zu frame ticks, %zu expected\n", j, ticks.size(), frames);
      errors++;
    }
    uint64_t job_frame_max = 0;
    for (size_t t = 1; t < ticks.size(); t++) {
      job_frame_max = std::max(job_frame_max, ticks[t] - ticks[t - 1]);
    }
    if (job_frame_max > 6300) {
      std::printf("FAIL job %zu: frame interval %llu cycles is over the specification's 6,300\n", j,
                  static_cast<unsigned long long>(job_frame_max));
      errors++;
    }
    if (!refine) {
      frame_cycles_max[job.valid_permille] = std::max(frame_cycles_max[job.valid_permille], job_frame_max);
    }
    if (result.is_open() && !refine) {
      result << "job " << j << "\n";
      for (uint64_t start : starts) {
        result << "start " << start << "\n";
      }
      for (const auto& [addr, value] : band_written) {
        char word[17];
        std::snprintf(word, sizeof(word), "%016llx", static_cast<unsigned long long>(value));
        result << "word " << addr << " " << word << "\n";
      }
    }
    std::printf("job %zu mode %d span %d avg_log2 %d valid %d/1000: %zu band words, peak %d, "
                "first tick %llu, start to done %llu cycles, longest frame interval %llu, frames at",
                j, job.mode, job.span, job.avg_log2, job.valid_permille, band_written.size(),
                static_cast<int>(top->spec_peak_bin),
                static_cast<unsigned long long>(ticks.empty() ? 0 : ticks[0] - start_cycle),
                static_cast<unsigned long long>(cycle - start_cycle),
                static_cast<unsigned long long>(job_frame_max));
    for (uint64_t start : starts) {
      std::printf(" %llu", static_cast<unsigned long long>(start));
    }
    std::printf("\n");
    for (int i = 0; i < 20; i++) {
      tick();
    }
  }

  top->final();
  for (const auto& [permille, cycles] : frame_cycles_max) {
    if (cycles > 0) {
      std::printf("FIGURE frame_cycles valid %d/1000 %llu\n", permille, static_cast<unsigned long long>(cycles));
    }
  }
  if (errors != 0) {
    std::printf("FAIL %d errors\n", errors);
    return 1;
  }
  std::printf("PASS\n");
  return 0;
}
